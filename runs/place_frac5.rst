First placement at FRAC_W = 5
=============================

The synthesized netlist at ``FRAC_W = 5`` (33,955 cells) was taken through
the floorplan, power grid, scan flop swap, global placement, repair and
detailed placement with ``make place`` at commit ``a8a0165``, four threads.

Result
------

.. code-block:: text

   cell area              686110 um2
   macro area             770133 um2
   core less keep-out    2801746 um2
   utilization              52.0 %

   channel  y0_um    y1_um    cells_um2  rows_um2   density_%
   0          158.3    398.3      79434     151432     52.5
   1          692.2    932.2      78807     151432     52.0
   2         1226.2   1466.1      79062     151432     52.2
   3         1760.1   2000.1      78801     151432     52.0

   worst setup slack   -0.030 ns
   setup TNS           -0.059 ns
   failing endpoints        4
     -0.030  u_bank0.u_even.u_macro/B_DOUT[23] -> u_bank0.read_word[0][23]

The die is 1348.80 x 2158.08 um, derived in ``flow/config.mk`` from the
measured cell area so that cells and macros fill 52% of the core less the
keep-out. All eight macros stand at x = 419.52 um, odd ones mirrored (MX)
below each 240.6 um channel, even ones (R0) above it, 20 um back to back.
The placed design holds 40,882 instances, 3,781 of them tie cells (scan data
inputs held low until the chains are stitched, and reset pins of flops
without a reset).

What limits timing
------------------

The ten worst paths all run from a macro's port B read data to the bank's
read register. The macro gives the word 5.54 ns after its clock, which
leaves about 1 ns of the 7.14 ns period for the wire and the select. Those
registers are placed among their loads in the channel, up to about 1 mm of
wire from their pins. Every other path has slack to spare. The fix is to
hold the read registers next to the macro pins, as the port A output
registers already are, and to register the select after them.

What was changed on the way
---------------------------

- Metal5 straps across the whole core stopped the grid generator's channel
  repair. Metal5 straps now run over the macros only, across their Metal4
  supply pins, and the core's rails reach the TopMetal1 straps through via
  stacks.
- TopMetal1 straps at a plain 60 um pitch left rails running 54 um past
  their last strap into the dense updater, with 4.04% drop on VDD. The
  straps now go in VDD/VSS pairs just inside the rows on both sides of the
  macro column, which gave 1.33% (VDD) and 1.11% (VSS). This figure uses
  the tool's default activity and no clock tree, so it is an early
  estimate.
- Regions that held the registers of a unit alone pushed its logic and the
  repair buffers out and cost 3 to 4 ns. Each region now also takes the
  logic that feeds its registers, and the regions are removed after global
  placement. Only the capture-flop boxes at the lane pins stay.
- The updater does not fit the east strip beside the interpolators' late
  stages (75 to 88% full there), so it sits in a region at mid height in the
  west part. This departs from the plan and is entered in the review table.
- The place-and-route tool refuses to swap a flop for its scan twin, which
  has two more pins, so the scan script rebuilds each flop under the same
  name on the same nets.

Not run
-------

Clock trees, hold repair, routing and the capture-flop clock buffers near
the pins come after this run. The IR figure is an estimate without
activity from the workload.
