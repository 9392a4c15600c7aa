Band first route
================

Run R4 took the partition from placement to GDS at commit fbc0ba6
(``make LEVEL=ndc_band gds final-report views``, 4 threads): scan chains of 1,283 and 1,284
flops stitched by location, a clock tree with clock wires on M5, repair at SS and FF,
global and detailed routing on M2 to M5, fill and the routed views. The figures are the
flow's own final report, one session per mode and corner with extracted parasitics.

Lines of ``reports/6_final_func_SS.rpt`` and ``6_final_func_FF.rpt``::

    func mode at SS, extracted parasitics, propagated clocks, 5% derates
    clk_s    setup WNS    -28.3 ps  TNS    -3048.9 ps  failing endpoints 198 of 5203
    clk_s    insertion 201.5 ps mean, 198.9 to 204.8, skew 5.9 ps over 2466 registers
    func mode at FF, extracted parasitics, propagated clocks, 5% derates
    clk_s    hold  WNS     -6.4 ps  TNS     -134.6 ps  failing endpoints 36 of 5203

The failing setup endpoints are the input pin registers (din_valid to the S1 registers,
kern_data, rst_s, kern_load, cap_start and cap_source, up to 25 ps short), and the failing
hold endpoints are all nb_in registers. The inputs had 150 ps inside the partition, which
also had to hold the pin buffer and 5% derate on both sides of a 200 ps clock insertion,
with no common-path credit against the reference pin. The nb_in registers need about 63 ps
of hold delay at FF for their 30 ps hold margin, which is about 150 ps at SS and leaves no
room for setup.

The fix in run R5 moves 40 ps of every input path from the top to the partition (the top
had over 220 ps to spare in run R3) and 80 ps of the neighbor hop's spare to the capturing
band. Routing ended with no overflow and no violation, and no antenna violation.
