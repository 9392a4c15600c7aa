Top route, flat timing and the own target checks
================================================

Run R10 took the top from RTL to GDS at commit 8969164 (``make LEVEL=ndc_top gds
final-report``, with the partition rebuilt to GDS first), then ran the flat timing run and
the target checks at commit 9820e7c, which added them and changed nothing of the layout
(``make flat-timing check-targets``).

The top's own final report, with extracted parasitics and the partition's view of each
corner::

    func mode at SS   clk_s setup WNS  55.0 ps, clk_h 237.6 ps, clk_q 116.7 ps, TNS 0
    func mode at FF   clk_s hold  WNS  27.8 ps, clk_h  11.1 ps, clk_q  14.9 ps
    shift mode at FF  scan_clk hold WNS 1.4 ps
    clk_s insertion 492.6 ps mean, 489.5 to 495.1, skew 5.5 ps over 498 registers
    clk_h insertion 499.3 ps mean, 495.6 to 503.7, skew 8.1 ps over 673 registers

Global routing ended with no overflow, and the finish stage's check found no routing or
antenna violation once the blockages that lie wholly outside the notched die were removed.
The detailed router had counted 520 markers, all at the notch-edge output pins against the
blockage that reading the polygon die puts over the notch. Repairing hold in shift mode at a
25 ps margin added 8,457 buffers. The flat netlist holds 113,162 cells.

Flat timing, the top's and the four partitions' netlists linked, each partition's parasitics
read at its instance path, one corner a session::

    flat:   clk_s        setup WNS   -112.3 ps  TNS     -435.6 ps  failing 12 of 20947 endpoints   (SS)
    flat:   clk_s        hold  WNS     12.6 ps  (FF)
    flat: u_band3 -> u_band2   setup 430.3 ps (SS)  hold 100.2 ps (FF)
    flat: u_band2 -> u_band1   setup 472.9 ps (SS)  hold  96.0 ps (FF)
    flat: u_band1 -> u_band0   setup 409.7 ps (SS)  hold 112.9 ps (FF)
    flat:   kern_apply arrival spread 115.2 ps (SS), every band setup 452 ps or more, hold 50 ps or more (FF)
    flat:   div_rst to the five divider registers: stage 4, setup 519 ps or more, hold 156 ps or more (FF)

Every neighbor hop, every cap_* and kern_* path at its clk_h relation, kern_apply to all four
bands and the reset chains to all five dividers meet setup at SS and hold at FF, so every
band takes kern_apply on the same clk_s edge and every divider leaves reset on the same edge.
The 12 failing endpoints lie inside band 3, on kernel paths that have +1.8 ps in the
partition's own sign-off (run R9). The flat session links the netlists from Verilog, and its
timer then treats gate inputs that carry one signal as switching together, which the
layout-based sessions do not. In a trial session on an earlier build of the same layout, with that model turned off, the
worst of these paths had +5.5 ps. The flat run keeps the pessimistic model, so the miss is open.

The target checks::

    targets: insertion clk_s                PASS  548.2 ps, limit 595 ps, 10368 sinks at SS
    targets: insertion clk_h                PASS  554.6 ps, limit 714 ps, 679 sinks at SS
    targets: insertion clk_q                PASS  537.1 ps, limit 714 ps, 7924 sinks at SS
    targets: skew clk_q -> clk_h            FAIL  100.4 ps, limit 100 ps, 2848 paths
    targets: latency band1 against band0    PASS  11 register stages against 11 in band0
    targets: SLVT share all                 PASS  14.1% (15952 of 113162 cells), limit 28%
    targets: utilization ndc_top            PASS  59.8%, range 45% to 60%
    targets: channel u_band3 - u_band2      PASS  10.068 um, limit 12 um

Every check passed but one crossing skew, clk_q to clk_h at 100.4 ps against 100 ps, between
the trainer's factor store and the kernel loader's kern_data registers. The routed trees came
out 30 to 50 ps earlier than the tree stage estimated, and unevenly between clk_q and clk_h.
Both misses stand in ``signoff/pending``. The whole sign-off run of the top is recorded in
run R11.

The scan shift and four-state reset simulations of the routed top netlist, with the routed
partition netlists, at commit 5f80c33 (``make scan-shift reset-xcheck LEVEL=ndc_top``)::

    chain  through            length measured  polarity  measured   result
        0  u_band0 chain 0      1283     1283  inverting inverting  PASS
        ...
        7  u_band3 chain 1      1284     1284  true      true       PASS
        8  top chain 0          4594     4594  true      true       PASS
        9  top chain 1          4595     4595  inverting inverting  PASS
    scan-shift: 10 chains, 0 failed, simulator exit 0, 22 s
    reset-xcheck: PASS

Every one of the ten chains shifts with its length and polarity, and no band*_dout_valid,
apb_pready, apb_pslverr or irq is unknown after reset or through the traffic that follows.
