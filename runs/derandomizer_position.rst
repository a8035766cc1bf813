Derandomizer position
=====================

Three floorplans of the frozen outline (2268 um core) were placed with the
committed scripts up to scan stitching, on 4 threads each, and then globally
routed and timed at the slow corner with placement parasitics and ideal
clocks. They differ only in the derandomizer row of ``macro_rows``. The pair
sat at the west end of its row in the first two layouts, about 800 um from the
east output pads that it drains to, and the band between it and the keep-out
held little.

.. list-table::
   :header-rows: 1

   * - Position (core x, y of the pair's south-west corner)
     - Global route wirelength
     - Overflow
     - Metal2 / Metal3 usage
     - Derandomizer read to capture, slack
     - Worst setup slack, all groups
   * - west end (20, 1614)
     - 3,496,766 um
     - 0
     - 19.57% / 17.71%
     - +1.571 ns
     - -0.019 ns (``out_data[8]``)
   * - east, against the keep-out (537, 1614)
     - 3,436,502 um
     - 0
     - 19.26% / 17.84%
     - +1.564 ns
     - -0.921 ns (``out_data[8]``)
   * - east, against the core edge under the keep-out (837, 1572)
     - 3,457,094 um
     - 0
     - 19.59% / 18.12%
     - +1.555 ns
     - +0.008 ns

The derandomizer's own paths are set by the macro's 7.8 ns access time and do
not move with its position. The worst slack in every floorplan is on the
forwarded output, which with ideal clocks only shows how far the output
registers sit from their pads (at (537, 1614) the ``out_data[8]`` register
drove its pad straight from a drive-1 flop, 1.41 ns of clock-to-output); the
tree stage balances these outputs against ``out_clk`` and buffers them. The
position against the keep-out gives the shortest routes, 1.7% below the west
end, and was kept. Under the keep-out the pair would leave 20 um between
itself and the east pads for the output link.

::

    [INFO GRT-0018] Total wirelength: 3496766 um      (west end)
    [INFO GRT-0018] Total wirelength: 3436502 um      (against the keep-out)
    [INFO GRT-0018] Total wirelength: 3457094 um      (under the keep-out)

Congestion was not mapped beyond the overflow and usage figures above, and no
variant was taken past global placement timing.
