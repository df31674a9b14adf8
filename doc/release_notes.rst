SAFRANBOLU-OFS release notes
============================

SAFRANBOLU-OFS is a 200 Gb/s ODUflex packet shaper and GMP mapper for one
ODUC2 line, built as a flat ASAP7 block at 1.0 GHz with 17 SRAM macros. These
notes give the state of each release: the commit, what is signed off, what
stays open and the views that go with it.

Release 1.0
-----------

Release 1.0 has not been made. The block is not signed off, because the
machine's ``signoff`` command has not reached SIGNOFF PASS on a routed
database of the release commit. The repository's README gives the state of
the latest routed pass, the checks that pass on it and the open items, each
with the run that measured it, and ``signoff/pending`` lists every item
that is not met. These notes take that state once a routed database of the
release commit passes.

Tools
-----

The build needs ``signoff`` (the project's sign-off command), Yosys with
``read_slang``, OpenROAD, Icarus Verilog, Verilator, KLayout with its Python
module, GNU make, GNU time and Python 3, and the ASAP7 platform of
OpenROAD-flow-scripts under ``$FLOW_HOME``. The flow runs at 4 threads and
the detailed router and ECO at 12.
