ECO 1: RTL and bench side

Function
The read-ready reference in spi_slave is taken at command_done (8th rising
edge of spi_sclk) of every frame instead of at read_load. Only the enable of
u_spi_slave.ready_reference changes. read_load and every other register keep
their next-state functions (make -f eco/eco.mk eco1-equiv: 61 of 62 compared
signals proven, ready_reference unproven).

Gate-level change for the layout
Before: ready_reference D = mux2(S = not read_load, A0 = ready_synced, A1 = Q).
After:  the same mux2 with S = not command_done.
The released netlist already holds not command_done: it is the net that gates
the u_spi_slave.address[*] and read_toggle updates (nand2 of nor3(~bit_count[2],
bit_count[3], nand2(bit_count[0], bit_count[1])) and ~bit_count[4]). The not
read_load net must stay, because it also selects the load of
u_spi_slave.shift_out[*]. So the change is one pin moved on the ready_reference
mux select, with no cell added or removed, when both nets are reachable where
the mux sits. In the flow's synthesis of the released RTL these are mux2
_61035_, old select net _03993_ and new select net _27320_; names in the
placed database differ.

A flat re-synthesis is not a usable reference for the layout change: ABC
maps the whole chip again and 2,368 of 5,988 registers end up with another
mapped cone, all but one without a change of function.

Bench
eco/tb.patch adds "spi cut_read A BITS [high]", the +then=NAME chained file
(keeps the bench at twelve runs), and lets the monitor accept a spi_miso change
at the rising edge of spi_cs_n that is followed by a new frame before the next
spi_sclk falling edge (a cut read with spi_miso high hit it), and
"spi period_ns NS" for the spi_sclk period (at least the interface's 100 ns).
The ECO design description runs "+test=resets +then=spi_cut_frames". The
cut-frame run ends with pairs of whole reads at spi_sclk periods of 100 to
109 ns: with the read-ready reference taken at the 8th edge, a core bridge
that keeps flipping its ready toggle (the mutant read_reference stuck at 0)
returns correct data at a 100 ns period in simulation and 0 at some other
periods.

Make targets (make -f eco/eco.mk ...)
eco1-src            patched copy in build/eco1/src, fails if a hunk needs fuzz or an offset
eco1-design         build/eco1/patched/{design.json,hodonin_roc.toml}
eco1-bench          design and bench on the patched copy
eco1-frozen-bench   released RTL under the patched bench, spi_cut_frames only (fails)
eco1-frozen-bench-fails  the same as a check: passes only if that run fails with reads of 0
eco1-equiv          next-state comparison of spi_slave
eco1-synth          flow synthesis of both and eco/cone_diff.py

ECO 2: RTL side

Function
Three registers change on top of ECO 1 (eco/eco2_rtl.patch):
- u_readout_core.u_write_capture.written_depth is held at 0 while bist_active
  is high, so a trigger that the queue accepts in the cycle in which a BIST
  ends finds no bin written and is flagged unwritten. The released count kept
  its value from before the test until the edge after bist_finished.
- u_clock_reset.u_link_crossing_reset takes link_source_n, the link side's
  reset source, as its asynchronous reset, so the core side of the link
  crossings is held in reset from the cycle of the link reset request. The
  released synchronizer took the request through its two stages, and for two
  clk edges the core captured held words and bin that the link reset had
  already cleared (a write of zeros at address 0).
- u_link_frontend.u_timebin_counter.hold_load is reset with the bin count
  (rst_link_count_n) instead of by the link reset, so the ten count bits never
  see their enable cleared between two edges.

Gate-level change for the layout
scripts/eco_cones.py --rectify on the frozen and the patched synthesis: the
three reset pins move to existing nets (link_source_n and rst_link_count_n),
and the ten next-state cones of written_depth take bist_finished | bist_active
on the ten pins that read bist_finished and its complement on the one pin that
reads ~bist_finished. The gates are nand2 and and2 cells of the existing
inverters of bist_finished and bist_active (_33780_, _35324_), which sit beside
those pins; the registers themselves are 500 um away. The nand2 is placed
twice, five loads each, because the kit allows a fanout of 8. Random simulation of
every endpoint that the change reaches shows the patched responses at
written_depth and no other change; equivalence of the final netlist is left
to the command.

Bench
eco/eco2_tb.patch and the runs bist_end_triggers and link_reset_bin0 (chained
behind test_mode and overlap_busy). make eco2-released-bench-fails runs them on release
1.2's RTL (rtl plus ECO 1) and passes only if both fail.

Link reset check
make link-reset-check runs scripts/check_link_reset.py on the patched RTL:
every register that samples state which the link reset clears is held in
that reset from the same cycle, is a single flop, or is listed with its
reason. make link-reset-released-fails passes only if release 1.2's RTL fails
it on the bin count and the write capture.

ECO 2: layout side (flow/eco2.mk, on ECO 1's final database)
The stage is flow/eco_patch.tcl, shared with ECO 1: the patch from
scripts/eco_cones.py, start cells locked, the new gates placed beside their
loads, repair of the paths through the patch, and a route of the changed nets
only while every other net is held as special wiring (its segments, vias and
rectangle patches). ECO2_RELEASE names the held nets that the router reported
at the new pins on release 1.2's database, which are routed with the patch.
flow/eco_check.tcl then checks every rerouted net's area on the written
database in a session of its own and removes the database on a marker.

Make targets (make ...)
eco2-cones          patch.tcl and the cone report in build/eco2/backend
eco2-route          the stage and its check (build/eco2/backend/final.odb)
eco2-finish         stream, seal ring and metal fill (final.gds)
eco2-patch-paths    paths through the patch, each mode and corner on the ECO's parasitics
eco2-timing-start   timing of the start database, each mode at slow and fast
eco2-timing         the same on the ECO database
signoff-eco2        all of the above, the command at hodonin_roc_eco2 and the own checks
