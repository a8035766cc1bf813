Trial placement
===============

The first synthesis of the full RTL at 32 lanes was taken through the
project's floorplan, scan replacement, power grid, global and detailed
placement stages. It decided the lane count and showed that the placed design
meets the 10 ns period with ideal clocks.

Cell count and lane count
-------------------------

Synthesis with ORFS (slang front end, ABC with the area script, slow-corner
Liberty) gave these counts, with the pads and macros left out of the logic
figure and the buffers that ABC inserts counted apart.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Buffers
     - Logic cells
     - Flip-flops
   * - 32
     - 40,036
     - 8,827
     - 31,106
     - 5,827
   * - 16
     - 39,731
     - 9,180
     - 30,448
     - 5,682

32 lanes come nearest to the planned 31,000 cells, and ``LANES`` stays at 32.
Halving the lanes saves little, because each lane at 16 lanes keeps results
for two strips and the packer, which does not depend on the lane count, is
about half of the event builder.

Placement
---------

The placed database holds 38,451 cells (5,827 scan flip-flops, 3,477 buffers
from repair, 151 clock gates) in 647,922 um2, with 1,902,814 um2 of macros in
a core of 2240 um: 50.9% utilization against the target of 52%.

::

    worst slack max 0.32
    tns max 0.00
    worst slack min -0.73
    tns min -202.85

The worst setup path is the ``busy`` output, whose 30 mA pad takes 4.5 ns into
8 pF. With ideal clocks the forwarded ``out_clk`` edge has no pad delay of its
own, so this slack will grow by about the pad delay once clocks are
propagated. The next groups are the derandomizer read capture (+1.57 ns,
7.4 ns of it the macro's clock-to-output), and the link and SPI inputs
(+3.39 ns). Hold misses (worst -0.73 ns at the fast corner) are on the write
data into the latency macros and are left for repair after the clock tree.

Global routing of the placed database, for its congestion figures only, found
no overflow:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          422019         75076           17.79%             0 /  0 /  0
    Metal3          714819        117311           16.41%             0 /  0 /  0
    Metal4         1026745         63349            6.17%             0 /  0 /  0
    Metal5         1231846         67624            5.49%             0 /  0 /  0

The port capture registers of ports 0 and 1 were placed 250 to 660 um from
their pads, and those of ports 2 and 3 520 to 980 um, because the south macro
row lies between those pads and the lane channel. Their input paths keep more
than 3 ns of slack, so the floorplan was not changed for them.

Files
-----

``trial_placement/`` holds the excerpts of this run: the slack summary, the
worst path of each group, the worst setup path, the congestion table, the
placement summary and the floorplan check. The floorplan check failed only
its scan-chain item, because the chains were not stitched in this run.
