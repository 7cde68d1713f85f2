Folding factor trial
====================

The requirements allow ``FOLD`` (cycles per processed element) between 7 and 10
and ask for the value that brings the node nearest 50,000 placed cells. We
synthesized the RTL of commit 6685308 four times, changing only
``irc_pkg::FOLD`` in a copy, with the flow's synthesis script (``make synth``,
SS libraries, 1000 ps).

.. list-table::
   :header-rows: 1

   * - FOLD
     - Cells
     - Flops
     - Buffers
     - Area (um2, with macros)
     - Projection / whitening / covariance multipliers
   * - 7
     - 93,916
     - 12,127
     - 5,589
     - 19,399
     - 10 / 5 / 5
   * - 8
     - 77,014
     - 11,229
     - 4,353
     - 17,437
     - 8 / 4 / 4
   * - 9
     - 78,367
     - 11,029
     - 4,583
     - 17,524
     - 8 / 4 / 4
   * - 10
     - 81,120
     - 10,832
     - 4,775
     - 17,781
     - 7 / 4 / 4

FOLD 8 gives the fewest cells. At 9 and 10 the multiplier count barely falls
(the whitening and covariance arrays stay at four), while the phase counters
and operand selection no longer divide evenly and grow. No value comes near
50,000 cells: the contribution buffer (``ceil(60 / FOLD) + 3`` elements of 192
bits), the two coefficient halves and the pipeline registers hold about 11,000
flops at any folding. We keep FOLD = 8, which also gives the most throughput
headroom (125 M elements/s against the 91.7 M needed).

The later Booth rework of the arrays (commit 0e9ee74) brought the FOLD 8
netlist to about 62,000 cells before placement; see the run table.
