# SAFRANBOLU-OFS implementation flow

DESIGN     := safranbolu_ofs
BUILD_DIR  ?= build/$(DESIGN)
# Pinned: a run repeats exactly only at the same thread counts, and the recorded passes use these.
# The detailed router holds the results of a whole batch of workers until the batch ends, so
# its memory grows by only about half a gigabyte a thread: 20.7, 36.0 and 30.1 GB at 10, 20
# and 40% of the first iteration with 6 threads (pass_m, first try), 20.4, 38.0 and 32.2 GB
# with 8 (pass_l) and 21.8, 40.0 and 33.9 GB with 12 (pass_m). At 12 it also held up to 22 GB
# in swap in the second iteration, and pass_o's peaked at 47.4 GB with up to 13.8 GB in
# swap. No thread count brings it under 40 GB, so swap stays needed. The router and the ECO
# take 14 of the 15 cores. The stages before them take 4, so that a pass can reach global
# routing beside another pass's detailed routing.
THREADS    ?= 4
ROUTE_THREADS ?= 14
N_CLIENTS  ?=
REPAIR_TIMING ?= 1
# Repair on the global routes
GLOBAL_ROUTE_REPAIR ?= 1
# Repair of the routed design with new and resized cells after the ECO's swaps, and
# delay cells for the hold endpoints that it leaves (flow/eco_repair.tcl)
ECO_REPAIR ?= 1
ECO_DELAY_CELLS ?= 1
ROUTE_END_ITERATION ?=
ALLOW_ROUTE_MARKERS ?= 0
RTL_FILES  ?= $(sort $(wildcard rtl/*.sv))
YOSYS      ?= yosys
OPENROAD   ?= openroad
export OPENROAD
PYTHON_EXE ?= python3

KIT_DIR    := $(BUILD_DIR)/kit
LOG_DIR    := $(BUILD_DIR)/logs
STAMP_DIR  := $(BUILD_DIR)/stamps
PLATFORM   := $(FLOW_HOME)/platforms/asap7
SETTINGS   := flow/settings.tcl flow/layer_rc.tcl

SHELL      := bash
.SHELLFLAGS := -eo pipefail -c

export BUILD_DIR THREADS N_CLIENTS RTL_FILES KIT_DIR REPAIR_TIMING GLOBAL_ROUTE_REPAIR ECO_REPAIR ECO_DELAY_CELLS PYTHON_EXE ROUTE_END_ITERATION ALLOW_ROUTE_MARKERS

# Each OpenROAD stage's wall time and peak resident memory go to logs/peak_memory.txt
# where GNU time is installed (it is not needed for the build).
GNU_TIME   := $(wildcard /usr/bin/time)
PEAK        = $(if $(GNU_TIME),$(GNU_TIME) -a -o $(LOG_DIR)/peak_memory.txt -f "$(@F) %e s peak %M kB",)
RUN_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

# The detailed router takes up to 35 GB for a batch of workers and the C library keeps
# what it frees, which ran the machine out of memory; jemalloc gives it back between batches.
ROUTE_ALLOCATOR ?= $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)

.PHONY: all synth scan floorplan pdn gpl place cts shift groute route eco finish views check-views check-floorplan utilization \
  measure ir-drop bench-clients scan-shift reset-x picture layout-picture unit-picture ci ci-function ci-early signoff clean FORCE
all: finish

synth:     $(BUILD_DIR)/1_synth.v
scan:      $(BUILD_DIR)/2_scan.odb
floorplan: $(BUILD_DIR)/3_floorplan.odb
pdn:       $(BUILD_DIR)/4_pdn.odb
gpl:       $(BUILD_DIR)/5_1_gpl.odb
place:     $(BUILD_DIR)/5_place.odb
cts:       $(BUILD_DIR)/6_cts.odb
shift:     $(BUILD_DIR)/6_1_shift.odb
groute:    $(BUILD_DIR)/7_1_groute.odb
route:     $(BUILD_DIR)/7_route.odb
eco:       $(BUILD_DIR)/7_2_eco.odb
finish:    $(BUILD_DIR)/final.gds

# Unpack the kit's Liberty at run time
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT, \
  $(KIT_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib \
  $(KIT_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib \
  $(KIT_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

KIT_TT_LIBS := $(foreach lib,$(KIT_LIBS),$(if $(findstring _TT_,$(lib)),$(lib)))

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

$(STAMP_DIR)/gpl: $(BUILD_DIR)/4_pdn.odb flow/global_place.tcl flow/scan_stitch.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(THREADS))

$(STAMP_DIR)/place: $(BUILD_DIR)/5_1_gpl.odb flow/place.tcl flow/test_nets.tcl flow/port_buffers.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(THREADS) $(REPAIR_TIMING))

$(STAMP_DIR)/cts: $(BUILD_DIR)/5_place.odb flow/cts.tcl flow/clock_tree.tcl flow/test_nets.tcl flow/clock_nets.tcl flow/shift_clock.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(THREADS) $(REPAIR_TIMING))

$(STAMP_DIR)/shift: $(BUILD_DIR)/6_cts.odb flow/shift_hold.tcl $(SETTINGS) constraints/shift.sdc FORCE
	$(call update_stamp,$(THREADS))

$(STAMP_DIR)/groute: $(BUILD_DIR)/6_1_shift.odb flow/global_route.tcl flow/global_route_options.tcl flow/test_nets.tcl flow/clock_nets.tcl flow/port_buffers.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(THREADS) $(REPAIR_TIMING) $(GLOBAL_ROUTE_REPAIR))

$(STAMP_DIR)/route: $(BUILD_DIR)/7_1_groute.odb flow/route.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(ROUTE_THREADS) $(ROUTE_END_ITERATION) $(ALLOW_ROUTE_MARKERS))

$(STAMP_DIR)/eco: $(BUILD_DIR)/7_route.odb flow/eco.tcl flow/routed_design.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/test_nets.tcl flow/global_route_options.tcl flow/extract.tcl $(SETTINGS) constraints/func.sdc FORCE
	$(call update_stamp,$(ROUTE_THREADS) $(REPAIR_TIMING) $(ECO_REPAIR) $(ECO_DELAY_CELLS))

$(STAMP_DIR)/finish: $(BUILD_DIR)/7_2_eco.odb flow/finish.tcl scripts/merge_gds.py $(SETTINGS) FORCE
	$(call update_stamp,$(THREADS))

# Run a stage and note its runtime
define timed
	@mkdir -p $(LOG_DIR); start=$$(date +%s); \
	$(1); \
	echo "$(@F) $$(( $$(date +%s) - start )) s at $(if $(2),$(2),$(THREADS)) threads" | tee -a $(LOG_DIR)/runtimes.txt
endef

# Stages
$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	$(call timed,$(PEAK) $(YOSYS) -q -l $(LOG_DIR)/1_synth.log -c flow/synth.tcl)

$(BUILD_DIR)/2_scan.odb: $(STAMP_DIR)/scan
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/scan.tcl 2>&1 | tee $(LOG_DIR)/2_scan.log)

$(BUILD_DIR)/3_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG_DIR)/3_floorplan.log)

$(BUILD_DIR)/4_pdn.odb: $(STAMP_DIR)/pdn
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG_DIR)/4_pdn.log)

# A global placement that diverges (GPL-0324) goes back to an earlier iteration whose cells
# still crowd, and pass_za's then met 69,452 overflows in its first global route. Such a
# placement fails the stage.
$(BUILD_DIR)/5_1_gpl.odb: $(STAMP_DIR)/gpl
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG_DIR)/5_1_gpl.log)
	@if grep -q 'GPL-0324' $(LOG_DIR)/5_1_gpl.log; then \
	  rm -f $@; echo "gpl: global placement diverged (GPL-0324), see $(LOG_DIR)/5_1_gpl.log"; exit 1; fi

$(BUILD_DIR)/5_place.odb: $(STAMP_DIR)/place
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/place.tcl 2>&1 | tee $(LOG_DIR)/5_place.log)

$(BUILD_DIR)/6_cts.odb: $(STAMP_DIR)/cts
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG_DIR)/6_cts.log)

$(BUILD_DIR)/6_1_shift.odb: $(STAMP_DIR)/shift
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/shift_hold.tcl 2>&1 | tee $(LOG_DIR)/6_1_shift.log)

$(BUILD_DIR)/7_1_groute.odb: $(STAMP_DIR)/groute
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG_DIR)/7_1_groute.log)

$(BUILD_DIR)/7_route.odb: $(STAMP_DIR)/route
	$(call timed,THREADS=$(ROUTE_THREADS) LD_PRELOAD=$(ROUTE_ALLOCATOR) $(PEAK) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  flow/route.tcl 2>&1 | tee $(LOG_DIR)/7_route.log,$(ROUTE_THREADS))

# The ECO's router holds the whole routed design, so it runs at the router's thread count.
# It runs without jemalloc, with which its swaps (pass_z) and its router's reading of the
# design (pass_s) crashed (signal 11).
$(BUILD_DIR)/7_2_eco.odb: $(STAMP_DIR)/eco
	$(call timed,THREADS=$(ROUTE_THREADS) $(PEAK) $(OPENROAD) -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	  flow/eco.tcl 2>&1 | tee $(LOG_DIR)/7_2_eco.log,$(ROUTE_THREADS))

$(BUILD_DIR)/final.gds: $(STAMP_DIR)/finish
	$(call timed,$(PEAK) $(RUN_OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG_DIR)/8_finish.log)

$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef: $(BUILD_DIR)/final.gds ;

# Hand-off views from the final database, beside its GDS: the abstract and both netlists,
# then a timing model and SPEF for each corner in a session of its own, because a model
# written with several corners loaded takes the slow clock-to-output at the fast corner too,
# then the constraints of each mode with the slow and fast corners' parasitics. The
# sessions of the first group run side by side, then those of the modes, which read the
# corners' SPEF; each session's output goes to its log, and any failure stops the rule.
VIEW_CORNERS := ss tt ff
VIEW_MODES := func shift
define view_sessions
	@mkdir -p $(LOG_DIR); pids=""; \
	for step in $(1); do \
	  VIEW_STEP=$$step $(RUN_OPENROAD) flow/views.tcl > $(LOG_DIR)/9_views_$$step.log 2>&1 & pids="$$pids $$!:$$step"; \
	done; status=0; \
	for entry in $$pids; do \
	  wait $${entry%%:*} || { echo "views: step $${entry#*:} failed, see $(LOG_DIR)/9_views_$${entry#*:}.log"; status=1; }; \
	done; exit $$status
endef
views: $(BUILD_DIR)/final.gds
	$(call view_sessions,abstract $(VIEW_CORNERS))
	$(call view_sessions,$(VIEW_MODES))

# Check the committed views as the top level reads them: the LEF and models in a session
# with the kit's technology alone, each model's arcs against the block's own timing, both
# netlists against the final database, and each SDC read back on it. VIEWS_DIR names
# another folder of views, and VIEWS_CASE a sed script from tests/cases that breaks a
# copy of every view, to see the check fail.
VIEWS_DIR ?= views
VIEWS_CASE ?=
check-views: $(KIT_TT_LIBS)
	$(call need_database,$(BUILD_DIR)/final.odb)
	@mkdir -p $(LOG_DIR)
	@status=0; for part in model netlist $(VIEW_MODES); do \
	  CHECK_PART=$$part VIEWS_DIR=$(VIEWS_DIR) VIEWS_CASE=$(VIEWS_CASE) $(RUN_OPENROAD) scripts/check_views.tcl 2>&1 \
	    | tee $(LOG_DIR)/check_views_$$part.log || status=1; \
	done; exit $$status

# Project checks. check-floorplan reads the database after global placement unless
# CHECK_DB names another, and judges keep-outs by cell centres until it is legalized.
# FLOORPLAN_CASE names a script from tests/cases that changes the database in the check's
# session: scan_cut_link.tcl must fail it, and scan_deep_link.tcl must pass.
CHECK_DB ?= $(BUILD_DIR)/5_1_gpl.odb
MEASURE_DB ?= $(BUILD_DIR)/final.odb
FLOORPLAN_CASE ?=
export CHECK_DB MEASURE_DB FLOORPLAN_CASE

# The checks read a database and never build it: a database named from an earlier stage,
# or a THREADS that differs from the build's, would otherwise rerun the flow up to it.
define need_database
	@test -f $(1) || { echo "missing database $(1): build it first"; exit 1; }
endef

check-floorplan:
	$(call need_database,$(CHECK_DB))
	@mkdir -p $(LOG_DIR)
	$(RUN_OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(LOG_DIR)/check_floorplan.log

utilization:
	$(call need_database,$(MEASURE_DB))
	@mkdir -p $(LOG_DIR)
	$(RUN_OPENROAD) scripts/report_utilization.tcl 2>&1 | tee $(LOG_DIR)/utilization.log

# Targets that sign-off does not measure: insertion, skew and offsets, hold buffers, Vt share
measure:
	$(call need_database,$(MEASURE_DB))
	@mkdir -p $(LOG_DIR)
	@status=0; for report in report_clocks report_hold_buffers report_vt_share report_utilization; do \
	  $(RUN_OPENROAD) scripts/$$report.tcl 2>&1 | tee $(LOG_DIR)/$$report.log || status=1; \
	done; exit $$status

# Static drop on a placed database, ahead of sign-off's ir check. The standard cells share by
# area what the last whole sign-off run measured (runs/signoff.csv), less the macros.
IR_DB ?= $(BUILD_DIR)/5_place.odb
ir-drop: $(KIT_TT_LIBS)
	$(call need_database,$(IR_DB))
	@mkdir -p $(LOG_DIR)
	IR_DB=$(IR_DB) IR_OUT=$(BUILD_DIR)/ir_drop \
	  IR_TOTAL_POWER_MW=$$(awk -F, '$$2 == "power_mw" {print $$3}' runs/signoff.csv) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/ir_drop.tcl 2>&1 | tee $(LOG_DIR)/ir_drop.log
	$(PYTHON_EXE) scripts/ir_map.py $(BUILD_DIR)/ir_drop $(BUILD_DIR)/ir_drop/map.png

# The reset configuration's run at other client counts. Sign-off's benches build the block at
# its default of 24 clients, since its mutants check elaborates the top without parameters.
BENCH_CLIENT_COUNTS ?= 32 40
BENCH_FILES := model/ofs_model_pkg.sv tb/ofs_tb_queue_manager.sv tb/ofs_tb_framer.sv tb/ofs_tb_management.sv \
  tb/safranbolu_ofs_tb.sv
bench-clients:
	@mkdir -p $(LOG_DIR)
	for clients in $(BENCH_CLIENT_COUNTS); do \
	  echo "bench-clients: building the testbench at $$clients clients"; \
	  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
	    -Wno-ZERODLY --cc --main --exe --top-module safranbolu_ofs_tb -o bench --Mdir $(BUILD_DIR)/bench_$$clients \
	    -DOFS_N_CLIENTS=$$clients -Imodel -Itb -Irtl tests/clock_gate_cells.v tests/clock_mux_cells.v memory/*.v \
	    $(RTL_FILES) $(BENCH_FILES) -j $(THREADS) --build >$(LOG_DIR)/bench_$$clients.build.log 2>&1; \
	  $(BUILD_DIR)/bench_$$clients/bench +test=reset_config +seed=18 2>&1 | tee $(LOG_DIR)/bench_$$clients.log; \
	  grep -q '^BENCH PASS' $(LOG_DIR)/bench_$$clients.log || { echo "bench-clients: FAIL at $$clients clients"; exit 1; }; \
	done
	@echo "bench-clients: PASS at $(BENCH_CLIENT_COUNTS) clients"

# Scan shift simulation of a netlist through every chain. SCAN_CASE names a sed script
# from tests/cases that breaks a copy of the netlist, to see the check fail.
NETLIST ?= $(BUILD_DIR)/final.v
SCAN_CASE ?=
scan-shift: $(KIT_TT_LIBS)
	@mkdir -p $(LOG_DIR)
	$(PYTHON_EXE) scripts/scan_shift.py $(NETLIST) $(BUILD_DIR)/scan_shift $(THREADS) $(SCAN_CASE) \
	  2>&1 | tee $(LOG_DIR)/scan_shift.log

# Four-state reset run of the RTL in Icarus. RESET_CASE names a sed script from
# tests/cases that is applied to a copy of the RTL, to see the check fail.
RESET_CASE ?=
RESET_X_DIR := $(BUILD_DIR)/reset_x
reset-x: $(KIT_TT_LIBS)
	@mkdir -p $(LOG_DIR) $(RESET_X_DIR)/rtl
	rm -f $(RESET_X_DIR)/rtl/*.sv
	cp $(RTL_FILES) $(RESET_X_DIR)/rtl/
	$(if $(RESET_CASE),sed -i -f $(RESET_CASE) $(RESET_X_DIR)/rtl/*.sv)
	RTL_FILES="$$(ls $(RESET_X_DIR)/rtl/*.sv)" $(YOSYS) -q -l $(LOG_DIR)/reset_x_yosys.log -c scripts/reset_x.tcl
	iverilog -g2012 -s reset_x_tb -o $(RESET_X_DIR)/reset_x.vvp tests/reset_x_tb.sv $(RESET_X_DIR)/rtl.v \
	  $(RESET_X_DIR)/cells.v tests/clock_gate_cells.v memory/*.v
	vvp -n $(RESET_X_DIR)/reset_x.vvp | tee $(LOG_DIR)/reset_x.log
	grep -q '^reset-x: PASS' $(LOG_DIR)/reset_x.log

picture: $(BUILD_DIR)/5_place.odb
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD_DIR)/5_place.def runs/place.png

layout-picture:
	$(MAKE) unit-picture PICTURE_DB=$(BUILD_DIR)/final.odb PICTURE=runs/layout.png

# Floorplan and placement by unit from any placed or routed database. Cells whose flat
# name carries no unit take the unit of the nearest named cell along the nets.
PICTURE_DB ?= $(BUILD_DIR)/final.odb
PICTURE ?= runs/layout.png
unit-picture:
	$(call need_database,$(PICTURE_DB))
	@mkdir -p $(BUILD_DIR)
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=$(BUILD_DIR)/unit_boxes.txt $(RUN_OPENROAD) scripts/unit_boxes.tcl
	$(PYTHON_EXE) scripts/unit_picture.py $(BUILD_DIR)/unit_boxes.txt $(PICTURE)

# Sign-off. Its verdict is the last line of its output, and SIGNOFF PARTIAL is the
# best that --only and --early can give, with exit code 0.
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
define signoff_verdict
	@verdict=$$(grep -E '^SIGNOFF ' $(1) | tail -n 1); \
	echo "verdict: $${verdict:-none}"; \
	case "$$verdict" in "SIGNOFF PASS"*|"SIGNOFF OPEN"*|"SIGNOFF PARTIAL"*) ;; *) exit 1 ;; esac
endef

ci-function:
	@mkdir -p $(LOG_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function \
	  2>&1 | tee $(LOG_DIR)/ci_function.log
	$(call signoff_verdict,$(LOG_DIR)/ci_function.log)

ci-early: $(BUILD_DIR)/5_1_gpl.odb
	@mkdir -p $(LOG_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out build/signoff/ci-early \
	  2>&1 | tee $(LOG_DIR)/ci_early.log
	$(call signoff_verdict,$(LOG_DIR)/ci_early.log)

# CI has the machine to itself. The function checks, the flow to global placement and the
# benches at other client counts share nothing, so they run side by side.
CI_THREADS ?= 7
ci:
	$(MAKE) -j3 --output-sync=line ci-function gpl THREADS=$(CI_THREADS) bench-clients
	$(MAKE) ci-early THREADS=$(CI_THREADS)
	$(MAKE) check-floorplan THREADS=$(CI_THREADS) CHECK_DB=$(BUILD_DIR)/5_1_gpl.odb
	@echo "ci: passed"

# Run the project's own measurements even when sign-off fails, and fail afterwards
signoff: $(BUILD_DIR)/final.gds
	$(MAKE) views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) -D build=$(BUILD_DIR) 2>&1 | tee $(LOG_DIR)/signoff.log || status=1; \
	$(MAKE) measure MEASURE_DB=$(BUILD_DIR)/final.odb || status=1; \
	$(MAKE) scan-shift NETLIST=$(BUILD_DIR)/final.v || status=1; \
	$(MAKE) reset-x || status=1; \
	exit $$status
	$(call signoff_verdict,$(LOG_DIR)/signoff.log)

clean:
	rm -rf $(BUILD_DIR)
