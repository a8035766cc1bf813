SRAM pin repeaters
==================

At the slow corner of the full sign-off, 18 SRAM inputs were over their
Liberty slew limit, among them ``A_ADDR[7]`` and ``A_ADDR[8]`` of latency
buffers 0 and 3 on the read address path (1.148 ns against 0.595 ns) and the
BIST enables (``A_BIST_MEN`` of latency buffer 2, 1.196 ns). The worst net was
driven by a drive-1 buffer that the ECO's repair had placed about 450 um from
the two macros it fed, on its own estimate.

``flow/macro_repeaters.tcl`` now runs at the start of the tree stage. It finds
every SRAM instance and, by a query of its master's input pins, the address,
enable, BIST enable, BIST address and BIST enable pins of both ports (data,
bit-mask, clock and delay pins are left out, as are pins that a tie cell
holds). Each net that reaches such pins of one macro gets one ``sg13g2_buf_2``
of that macro's own, just outside its halo at the edge that holds the pins.
The output net of each repeater is ``dont_touch``, so the tree stage's repair,
global-route repair, the shift-mode ECO and the ECO keep it. It is freed only
while antenna diodes are placed. 287 repeaters were placed for 316 pins on the
frozen outline.

The table compares a stitched placement of the first outline without and with
the repeaters, after the repair that each stage runs, at the slow corner.

.. list-table:: Worst slew (ns), without and with repeaters
   :header-rows: 1

   * - Pin class (limit)
     - Placement and repair, ideal clocks
     - After the tree stage
     - After global route
   * - ``ADDR`` (0.595)
     - 0.376 and 0.103
     - 0.403 and 0.119
     - 0.365 and 0.157
   * - ``MEN``, ``WEN``, ``REN`` (0.595)
     - 0.406 and 0.077
     - 0.418 and 0.095
     - 0.382 and 0.145
   * - ``BIST_EN`` (1.0)
     - 0.679 and 0.101
     - 0.534 and 0.110
     - 0.661 and 0.177
   * - ``BIST_ADDR`` (0.595)
     - 0.412 and 0.192
     - 0.397 and 0.195
     - 0.562 and 0.255
   * - ``BIST_MEN``, ``WEN``, ``REN`` (0.595)
     - 0.533 and 0.084
     - 0.458 and 0.099
     - 0.378 and 0.145
   * - ``BIST_DIN``, not repeated (0.595)
     - 0.418 and 0.418
     - 0.449 and 0.404
     - 0.700 and 0.832
   * - worst setup slack into a latency buffer's ``A_ADDR``
     - 6.905 and 6.957
     - 5.824 and 5.941
     - 5.723 and 6.158

On that database no pin of the repeated classes was over its limit before
routing either: the misses of the second layout appeared only with routed
wires and the ECO's own buffer. The routed result on the frozen outline is in
the closure record. Hold repair stopped with RSZ-3009 when the repeaters
themselves were ``dont_touch``, so only their output nets are. ``BIST_DIN`` is
not repeated and rose to 0.832 ns at global route on that database; it is left
to the ECO's repair on extracted parasitics.
