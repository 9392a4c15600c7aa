Band route with the revised pin budgets
========================================

Run R5 repeated run R4 with the partition's inputs at 672 ps of input delay (190 ps inside)
and nb_in at 632 ps (230 ps inside), at commit 94081e9, which introduced those budgets.

.. list-table::
   :header-rows: 1

   * - figure
     - R4
     - R5
   * - setup WNS at SS, clk_s
     - -28.3 ps
     - +1.8 ps
   * - setup TNS at SS
     - -3,048.9 ps
     - 0
   * - hold WNS at FF, clk_s
     - -6.4 ps
     - +0.8 ps
   * - hold WNS at FF, shift mode
     - +6.2 ps
     - +1.6 ps
   * - clk_s insertion at SS, mean and skew
     - 201.5 ps, 5.9 ps
     - 199.4 ps, 4.8 ps
   * - clk_h insertion at SS, mean and skew
     - 201.2 ps, 1.4 ps
     - 210.5 ps, 2.2 ps
   * - global route overflow
     - 0
     - 0
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - utilization after routing
     - 61.6%
     - 61.7%

The flow took 2 minutes from RTL to GDS and the three views. These are the flow's own
reports. The whole sign-off run of the partition has not been made on this database, and
the top has not yet been timed against its routed views, so neither the partition nor the
top is signed off. The shift-mode report shows 123.5 ps between the earliest and latest
scan_clk arrival at FF, from the divider register, whose clock pin is fed straight from the
port (not checked further here).
