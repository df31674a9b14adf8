# SAFRANBOLU-OFS implementation flow

DESIGN     := safranbolu_ofs
BUILD_DIR  ?= build/$(DESIGN)
THREADS    ?= 6
N_CLIENTS  ?=
REPAIR_TIMING ?= 1
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
YOSYS      ?= yosys
OPENROAD   ?= openroad

KIT_DIR    := $(BUILD_DIR)/kit
LOG_DIR    := $(BUILD_DIR)/logs
STAMP_DIR  := $(BUILD_DIR)/stamps
PLATFORM   := $(FLOW_HOME)/platforms/asap7
SETTINGS   := flow/settings.tcl

SHELL      := bash
.SHELLFLAGS := -eo pipefail -c

export BUILD_DIR THREADS N_CLIENTS RTL_FILES KIT_DIR REPAIR_TIMING

RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

.PHONY: all synth scan floorplan pdn place check-floorplan utilization clean FORCE
all: place

synth:     $(BUILD_DIR)/1_synth.v
scan:      $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
place:     $(BUILD_DIR)/5_place.odb

# Unpack the kit's Liberty at run time
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
  $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

$(KIT_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_DIR)/%.lib: $(PLATFORM)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Rewrite a stage's stamp only when the hash of its inputs and settings changes,
# so that a stage reruns on new content and never on a new date alone.
define update_stamp
	@mkdir -p $(@D) $(LOG_DIR)
	@hash=$$( { echo '$(1)'; cat $(filter-out FORCE,$^); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $@ 2>/dev/null)" != "$$hash" ]; then \
	  echo "$$hash" > $@; echo "stamp: $(@F) inputs changed"; \
	fi
endef

$(STAMP_DIR)/synth: $(RTL_FILES) flow/synth.tcl $(SETTINGS) FORCE | $(KIT_LIBS)
	$(call update_stamp,$(THREADS) $(N_CLIENTS) $(RTL_FILES))

$(STAMP_DIR)/scan: $(BUILD_DIR)/1_synth.v flow/scan.tcl $(SETTINGS) FORCE
	$(call update_stamp,$(THREADS))

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/2_scan.odb flow/floorplan.tcl $(SETTINGS) FORCE
	$(call update_stamp,$(THREADS))

$(STAMP_DIR)/pdn: $(BUILD_DIR)/3_floorplan.odb flow/pdn.tcl $(SETTINGS) FORCE
	$(call update_stamp,$(THREADS))

$(STAMP_DIR)/place: $(BUILD_DIR)/4_pdn.odb flow/place.tcl flow/scan_stitch.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(THREADS) $(REPAIR_TIMING))

# Run a stage and note its runtime
define timed
	@mkdir -p $(LOG_DIR); start=$$(date +%s); \
	$(1); \
	echo "$(@F) $$(( $$(date +%s) - start )) s at $(THREADS) threads" | tee -a $(LOG_DIR)/runtimes.txt
endef

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(call timed,$(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl)

$(BUILD_DIR)/2_scan.odb: $(STAMP_DIR)/scan
	$(call timed,$(RUN_OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/2_scan.log)

$(BUILD_DIR)/3_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call timed,$(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/3_floorplan.log)

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn
	$(call timed,$(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log)

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(call timed,$(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log)

# Project checks
check-floorplan: $(BUILD_DIR)/5_place.odb
	$(RUN_OPENROAD) scripts/check_floorplan.tcl

utilization: $(BUILD_DIR)/5_place.odb
	$(RUN_OPENROAD) scripts/report_utilization.tcl

clean:
	rm -rf $(BUILD_DIR)
