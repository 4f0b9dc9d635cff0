Placement with the smaller banks
================================

The first placement (``place_frac5``) was limited by port B read data
reaching registers that sat among their loads in the channel, with a
select in front of them. The banks were then changed so that B_DOUT goes
into a plain register with nothing in front of it, and port B writes read
through (the datasheet's write-through), so that the read register holds
the written word one edge later and the bypass needs no copy of it. That
removed 128 flops a bank. The die was then derived again from the new cell
area, and the flow run at commit ``a01d44d`` with eight threads
(``make synth``, ``make place``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``place_frac5``
     - ``place_banks``
   * - synthesized cells
     - 33,955
     - 31,825
   * - placed instances (tie cells)
     - 40,882 (3,781)
     - 38,216 (3,649)
   * - cell area (um2)
     - 686,110
     - 631,921
   * - die (um)
     - 1,348.8 x 2,158.1
     - 1,324.8 x 2,119.7
   * - utilization, core less keep-out
     - 52.0%
     - 51.9%
   * - channel density, stripes 0 to 3
     - 52.5, 52.0, 52.2, 52.0%
     - 45.2, 45.9, 45.9, 44.9%
   * - worst setup slack, slow corner, func
     - -0.030 ns
     - +0.226 ns
   * - TNS
     - -0.059 ns
     - 0.000 ns
   * - static drop VDD / VSS (estimate)
     - 1.33 / 1.11%
     - 1.87 / 1.68%

.. code-block:: text

   worst setup slack    0.226 ns
   setup TNS            0.000 ns
   failing endpoints        0
     0.226  u_bank0.u_odd.u_macro/A_DOUT[23] -> u_bank0.read_4[1][23]
     0.337  u_bank0.u_odd.u_macro/B_DOUT[23] -> u_bank0.read_word[1][23]
     0.421  u_ring.freq[0] -> u_updater.base[27]

The worst paths are now port A's read into its output registers, with a
quarter of a nanosecond to spare, then port B's. Both still rest on the
SRAM's clock-to-data of 5.3 ns; the clock tree will move them by the skew
between the macros' clock pins and the registers'.

The drop estimate rose with the smaller die, and remains an estimate: the
tool's default activity, no clock tree, and the rails fed from the
TopMetal1 pins.

Not run: clock trees, hold, routing, the lane timing sheet.
