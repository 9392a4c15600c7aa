Scan shift and four-state reset simulations of the partition
============================================================

Run R8 ran the project's two netlist simulations on the routed partition of commit 2ac36e8
(``make scan-shift reset-xcheck LEVEL=ndc_band``, and their ``-bad`` targets on doctored
copies).

::

    chain  through            length measured  polarity  measured   result
        0  band chain 0         1283     1283  inverting inverting  PASS
        1  band chain 1         1284     1284  true      true       PASS
    scan-shift: 2 chains, 0 failed, simulator exit 0, 3 s
    reset-xcheck: PASS

Every flop of the chain report is found in the netlist, and a walking one followed by a
0011 sequence comes out of each chain after exactly its length, with the polarity that the
count of inverting scan flops gives (ASAP7's scan flop has only QN). The reset run starts
the netlist from unknown values, drives div_rst and rst_s as the top's sequencer does, and
finds dout_valid, cap_we and cap_ce known from the third cycle after reset and through a
kernel load and apply, a full capture and a second reset in mid-capture.

Both were seen to fail on bad inputs. With one chain's scan input tied low and two flops of
the other chain swapped, the shift run reports chain 0 never coming out and chain 1 at 1279
flops with the wrong polarity. With the reset term of the writer's busy register tied
inactive, cap_we and cap_ce stay unknown and the reset run fails. With rst_s falling two
clk_s cycles after div_rst (``RST_S_LAG=2``) the writer never sees its reset and the run
fails, which is the case of review finding DR1. At three cycles it passes, and the top's
sequencer gives nine.

The top's netlists were not part of this run.
