===========================
Ironstone-NDC design review
===========================

The plan of Ironstone-NDC was reviewed before any design work, from the requirements and the
plan alone and apart from the work that wrote the plan. The review worked concrete cases
through it (area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards), recomputed its
budgets and kept only faults it could show with a failing case. The plan was then fixed,
and Ironstone-NDC specification is the result. DR1 to DR20 come from that review. DR21 to
DR26 are later findings that changed the architecture, recorded in the same form. DR27 to
DR31 come from a review of the clock gating plan of release 1.1, made in the same way from
the requirements and the clocking plan alone, DR32 to DR41 from a review of the scan
chain plan of release 1.2 (Ironstone-NDC specification, Scan), DR42 to DR54 from a review
of the clock tree plan of release 1.3 (Ironstone-NDC specification, Clock trees), and DR55 to
DR62 from a review of the speed grade plan of release 2.0 (Ironstone-NDC specification, Speed
grades), DR63 to DR68 from a review of the long hop plan of release 2.1 (Ironstone-NDC
specification, Floorplan, Long hops), and DR69 to DR74 from a review of the trainer's release
rows of release 2.2 (Trainer arithmetic, Release rows), each from the requirements and the
plan alone. The last review also ran the bit-exact model.

A finding is serious when the design as planned would compute a wrong result or miss a
limit, moderate when it would compute the right result but leave a fault that no check or
test pattern could show, and minor when a limit, margin or definition was off without a
wrong result. Bench
runs are named by their ``+test`` name, as the testbench's run list gives them, and run
records by their run name.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR1
     - With synchronous resets everywhere, holding the dividers stops clk_h and clk_q, and
       the reset has fallen before the first divided edge. A writer stopped at word k went
       on at k+1, a half-done swap fired kern_apply, and cap_we and kern_load were unknown.
     - serious
     - A reset sequencer asserts rst_s while the dividers run, then div_rst. On release
       div_rst falls first and rst_s at least 8 clk_s cycles later on a clk_q edge,
       through equal-depth chains to the top and every partition.
     - reset_core (rst_n in mid-capture and mid-swap), capture (dividers in phase), the
       four-state reset simulation
   * - DR2
     - The neighbor hop took 300 ps in each partition and 250 ps of wire, 850 of 888.9 ps.
       Uncertainty, up to 90 ps of skew and 50 ps of OCV left -37 to -127 ps, and the
       16 um corner hop had no hold margin at FF.
     - serious
     - Registers at the nb pins with 150 ps on each side, 250 ps of wire, uncertainty,
       skew and OCV reserved, 162 ps spare. Hold delay at the notch corner. After the
       first routed partition (run R4) the capturing side holds 230 ps, for its hold
       delay cells, and 82 ps stay spare.
     - the flat timing run, all three hops at SS (setup) and FF (hold)
   * - DR3
     - 350 + 220 = 570 ps of clk_s insertion became 598.5 ps with the 5% late derate,
       over 595 ps before the 25 ps port driver. 50 + 40 ps of nominal skew plus OCV on
       the non-common tree reached about 139 ps against 100 ps.
     - serious
     - 320 ps at the top and 210 ps in the partition (582 ps derated, driver included).
       Nominal skew of 30 ps and 20 ps with 50 ps kept for OCV.
     - the insertion-delay and skew check on the routed design at SS with derates
   * - DR4
     - With top flops at the pins' 350 ps the flops saw 220 ps of skew to partition flops on
       kern_apply. Placed at 570 ps, the top's clk_h reached 700 to 760 ps of insertion
       and up to 190 ps of skew to the partitions' clk_h.
     - serious
     - Every sink of the three clocks aims at one arrival of about 530 ps, each divider is
       tapped early enough to end there, and the top's tree builder gets the partition
       views' insertion delay.
     - the insertion-delay and skew check
   * - DR5
     - A hub as wide as a 112 um west arm left 22 um beside five SRAM columns for at least
       three pin channels. Each was under 14 um and its rows got no tap cell within 30 um.
     - serious
     - Mirrored SRAM columns share pin channels of at least 14 um, and the hub is
       131.76 um wide. The partition was planned at 120 x 45 um to match. Sized from the
       first synthesis it is 99.792 x 41.58 um, and the SRAM row alone sets the width.
     - the top's first placement, the floorplan check
   * - DR6
     - 0x7FFF rounded to 8 bits gave 128, which is -128 as a signed byte. The basis terms
       of a clipped sample took the wrong sign and the replica was off by about 400 LSB.
     - serious
     - Every 8-bit rounding saturates to -127..+127 in the band, the trainer and the model.
     - saturation
   * - DR7
     - The trainer had six regressors whatever TAPS was. At TAPS = 1 the kernel used three
       of them, at TAPS = 3 tap 2 was never fitted, and 4 x 128 sets of 90 bits need
       46,080 bits against 32,768.
     - serious
     - Trainer columns (9 + 3·TAPS), quantizer, kern_data and word map follow TAPS.
       TAPS = 3 was chosen, so a set takes two kernel words and only 64 sets exist, as the
       specification states.
     - train_known, train_band3 (sets at TAPS = 3), errors (6-bit set fields), run R1
   * - DR8
     - The reference cell equations keep rows unnormalized. With one regressor, λ = 1 and
       one row (x = 2, target 3) the stored diagonal is 5 and the target term 6, and a
       unit-diagonal back-substitution gives 6 instead of 1.2. Three regressors over 40
       rows gave [31.5, -13.5, 3.41] instead of [0.5, -0.25, 0.125].
     - serious
     - Rotations keep every stored row at a unit diagonal. The boundary cell divides once
       per row and back-substitution needs no division.
     - train_known, against the model and a floating-point solution within one
       coefficient step
   * - DR9
     - clk_h is generated inside the partition, and a timing model has arcs only for
       clocks at its pins. cap_* had no clock-to-output arc and kern_* no check, so the
       top's capture SRAM inputs were unconstrained.
     - serious
     - Every partition pin is timed on clk_s, and the clk_h logic meets the pins through
       clk_s registers loaded on the clk_h phase.
     - the top's sign-off timing (no unconstrained endpoint), the flat timing run
   * - DR10
     - The cell limits of 48,000 and 34,000 are twice the estimates, so synthesis could
       grow 1.5 times unnoticed.
     - minor
     - No change. The limit is a ceiling, because synthesis settings alone move the count
       by about half. The estimate is held by the TAPS sizing rule, the first synthesis's
       counts and the README's table of targets.
     - run R1
   * - DR11
     - Uncertainty limits were rounded down and periods up, each by under 1 fs.
     - minor
     - The limits require at least 26.667, 53.334 and 106.667 ps of uncertainty and at
       most 888.888 ps for clk_s.
     - sign-off timing
   * - DR12
     - The latency goals read only the workload run, so a longer latency in another run
       went unseen.
     - minor
     - The goals take the largest latency_cycles and latency_spread_cycles over all runs
       that print them.
     - workload, saturation, capture, train_band3, train_known, reset_core, reset_apb,
       errors, shift (every run prints latency_cycles)
   * - DR13
     - A minimum port delay of 0 made the hold checks harder than the stated budgets.
     - minor
     - The limits state 400 ps, 310 ps and 5 ns for both minimum and maximum.
     - sign-off timing
   * - DR14
     - With 5 ns of delay on each side of a 10 ns period, an APB input-to-output path had
       -0.3 ns. Accesses during or right after rst_n or presetn had no defined outcome.
     - minor
     - APB outputs are registered. Core accesses during a core reset end with pslverr,
       and the bench accesses the bus on the first cycle after each reset.
     - reset_core, reset_apb, sign-off timing of the APB ports
   * - DR15
     - A capture start during a fit overwrote the data under the fit.
     - minor
     - Refused with pslverr.
     - train_band3, train_known, errors (a capture start during each fit)
   * - DR16
     - λ = 0 with an all-zero column (band 3's neighbor products, unused tones) made the
       boundary cell divide zero by zero.
     - minor
     - λ has a nonzero floor.
     - train_band3, with fewer than four tones
   * - DR17
     - The south arm had no room on its east edge for the output buffers of bands 1 and 0.
     - minor
     - A 6 um margin along that edge.
     - the floorplan check
   * - DR18
     - One partition timing model per corner must serve both top modes, and a model with
       test_mode fixed serves one.
     - minor
     - The model is written with test_mode and scan_en left free.
     - the top's sign-off timing in func and shift
   * - DR19
     - No clock root point is equally far from the four partitions' clock pins.
     - minor
     - The top's tree balances them with delay.
     - the insertion-delay and skew check
   * - DR20
     - A hub sized from the arms gave the top whatever utilization followed from the
       partitions, not 52%.
     - minor
     - The outline is derived from (SRAM area + top cell area) / 0.52 over the placeable
       area (the core less partitions, plain channels and port margins), and the hub is
       raised to match. Over the core less the partitions alone the top starts at 42%.
     - the floorplan check (placeable measure)
   * - DR21
     - In a long fit the row weights grow with the sample count. With 16-bit stored
       elements, updates after about 128 samples are under half an LSB and round to zero,
       so a 2,048-sample fit stops learning.
     - serious
     - Stored factor and target elements keep at least 12 extra fraction bits, with
       16-bit mantissas at the multipliers.
     - the model's 2,048-sample precision check against double precision
   * - DR22
     - The top's IR-drop budget counted the top's cells and SRAMs but not the current the
       four partitions draw through the top's grid, so the top's share was understated.
     - serious
     - The top's analysis is loaded with each partition's workload power at its strap
       connections. The partition's sign-off analysis feeds its whole M5 pins, and a trial
       fed only at those connections gave 0.128% and 0.141% against 1.0%.
     - the top's IR-drop run (runs R17, R18), the project's IR budget check
   * - DR23
     - Band 1's input crossed the hub and then the whole partition to the nb_out register
       at its east pins in its first cycle, about 250 um in the 462 ps left after the
       400 ps input delay.
     - serious
     - din is registered at the west pins, the nb_out register loads one cycle later and
       the own samples are delayed one more cycle. Latency is 11 against 12.
     - the flat timing run, workload (latency_cycles)
   * - DR24
     - A reset of one domain during an APB access broke the request path. After presetn
       the core could run a request that the bus had abandoned, and after rst_n an access
       could end with the stale acknowledge or data of the one before.
     - serious
     - A four-phase handshake. The core ignores a request until it has seen it low after
       its reset, and holds the core-reset flag until the APB side has seen it.
     - reset_core, reset_apb
   * - DR25
     - Samples marked invalid still entered the taps of the next samples and the neighbor
       product of the band below, so don't-care data changed valid outputs in both bands.
     - serious
     - Both input-stage copies are zeroed when din_valid is low. Capture stores every
       cycle, with invalid samples as zero.
     - saturation, with din_valid low in mid-stream
   * - DR26
     - The top was sized over a placeable area that left out the port margins and the
       25.9 um strip west of the west arm, which hold cells. By the measure over the core
       less partitions and plain channels it started at 45%, and the die was about
       3,500 um² larger than 52% gives.
     - minor
     - The outline counts the margins and the strip as free area. The hub is 14.6 um lower,
       the die 238.14 x 221.94 um, and the top starts at 52.0%. The floorplan check holds the
       starting figure to 52% within one point.
     - the floorplan check (make check-floorplan), sign-off goal die_area_um2
   * - DR27
     - The plan's check, that gated registers hold on every edge on which their gate's
       enable is low, holds by construction. With done left out of the trainer gate's
       enable, done stayed 1 for good after a fit, and with apply_q left out of the active
       set's enable a swap never reached coef, while the assertion passed.
     - moderate
     - The RTL asserts what each gate relies on: the shadow and active sets' next state
       equals the present one whenever their gate is closed, the trainer's gate closes only
       with done, kern_wr_req and cap_rd_req low, and the capture writer's only when no
       write follows. A lock-step run compares release 1.1 with release 1.0 at the ports
       and SRAM ports.
     - the RTL assertions in every testbench run, make lockstep and lockstep-bad
   * - DR28
     - With the gates' test enable on test_mode, every gate was open in every shift and
       capture cycle, so no pattern could reach a gate's enable. A band whose active-set
       enable was stuck at 0 passed every pattern and never reset or swapped its
       coefficients in use.
     - moderate
     - The test enable is scan_en. Gates are open while the chains shift and follow their
       own enables, whose sources are scan flops, in capture cycles.
     - the scan shift simulation (every chain through gated registers), make scan-capture
       and scan-capture-bad (the active set's and packing gates hold with their enable low
       and load with it high in a capture cycle, and fail with the enable tied low)
   * - DR29
     - The plan kept gated clocks quiet at a change of test_mode by having every clock
       stopped, which no reset state gives, because clk_s runs through a core reset.
     - minor
     - The reason is the gate's latch. It is closed while the clock is high and the
       output is low while the clock is low, so no enable or test-enable change can pulse
       a gated clock. The remaining hazard sits at the clock muxes, and the entry and exit
       sequence of Scan keeps them quiet.
     - make mode-change and mode-change-bad
   * - DR30
     - The capture writer's packing gate was closed in reset, so first_half and cap_wdata no
       longer flushed with zeros, and stayed unknown in a four-state simulation until the
       first capture.
     - minor
     - The packing gate's enable includes rst, so the registers flush as in release 1.0.
     - the four-state reset simulation
   * - DR31
     - The gated coefficient registers count 90 bits a band, and the requirements' kernel
       set has 60, for two taps.
     - minor
     - No change for the gating. The design holds three taps, 90 bits a band, and keeps
       64 sets, as the README lists among the open items.
     - the synthesis register report
   * - DR32
     - The run ahead of the top's clk_s tail ended on its earliest clk_q group, so the
       lockup latch opened at 292.8 ps at FF on the clk_q falling edge, which is a clk_s
       rising edge. Against the earliest clk_s group at 293.3 ps, a falling bit met hold by
       -2.4 ps once the 20 ps of derate on the two unshared trees was counted, and the
       plan's condition left that term out. In the partition the clk_h tree is early
       against clk_s at FF and late at SS, so arrivals taken at SS misled the order.
     - moderate
     - The run ahead of the tail ends on its latest group, which clocks the latch, the bins
       use arrivals at FF, and the plan's condition counts the derate. Hold repair adds a
       delay cell where a tail hop still misses.
     - sign-off's hold at FF in the functional mode at both levels, and the chain check's
       run order
   * - DR33
     - The plan said that scan inputs are timed at the functional clocks' relation. Behind
       a lockup latch the relation starts at the launching clock's falling edge (clk_s to
       clk_h setup 444.4 ps, hold -444.4 ps), so the crossing report, which compares each
       pair's worst path with the listed relation, could meet a relation that the list
       does not have.
     - minor
     - The Clock crossings text gives the latch's relation for scan inputs. The report takes
       each pair's relation from its worst functional path, which no latch launches, and
       counts the scan-in endpoints apart. Its counts come from the release 1.2 layouts.
     - make crossing-report on the release 1.2 layouts
   * - DR34
     - The chains are stitched after the clock tree, but the floorplan check in CI ran on the
       partition's placed layout, where no chain exists yet, so a chain rule there could
       only fail or pass on nothing.
     - moderate
     - CI builds the partition through the tree and scan stages, and the floorplan check
       reads the stitched layout.
     - make ci (check-floorplan and check-floorplan-bad on the stitched partition)
   * - DR35
     - A top chain's pclk run hands over to clk_s through a latch, a path from pclk into
       clk_s outside the handshake that Clocks names, and timed at a 111.1 ps relation if
       the constraints named paths rather than clocks.
     - minor
     - The constraints bound every path from pclk to clk_s by a 888.888 ps maximum delay
       with no hold check, at the clock level, so the latch's path is bounded like the
       handshake. It carries no data in the functional mode, where scan_en is 0.
     - sign-off's constrained, exceptions, crossings and slack checks at the top
   * - DR36
     - The listed chain checks did not cover the latch's cell, a chain end on a
       synchronizer's first stage, or the run order, so a chain ordered by placement, or
       one whose tail was the latest clk_s group, passed every check.
     - moderate
     - The floorplan check traces every chain and holds it to the run order, the latch
       cell and its clock, the port-clock ends and the balance.
     - make check-floorplan and check-floorplan-bad (doctored chains)
   * - DR37
     - Clock gating relied on an entry and exit sequence that the Scan section did not
       give. A change of test_mode 30 ps after a clk_s edge gave clk_s_int a 30 ps pulse,
       under the scan flop's 55.6 ps minimum pulse width at SS.
     - minor
     - The sequence stands in the integration guide (Ironstone-NDC integration, Scan), and
       the specification's Scan section and Clock gating now cite it.
     - make mode-change and mode-change-bad (run R22)
   * - DR38
     - The ECO stage delays a gated subtree that the routed wires make early, after the
       chains are stitched, so a hop out of a gated group can launch up to about 17 ps
       earlier than its bin said.
     - minor
     - No change to the order. The route stage's and the ECO stage's hold repair mend what
       the routed arrivals leave, at their margins.
     - sign-off's hold at FF in both modes
   * - DR39
     - The chain-length table split every top clock evenly between the chains, which needed
       up to four split groups where the plan allowed one.
     - minor
     - The plan allows one split group in each clock, and the table gives the lengths that
       the scan stage reports.
     - the scan stage's chain report and the chain check's balance rule
   * - DR40
     - The plan gave no budget for the partition's share of the scan ports' shift timing,
       nor what the functional mode does with the scan ports.
     - minor
     - The Scan section gives the 5 ns outside the block, the 7.5 ns outside the partition
       and the functional mode's treatment of scan_en and the scan outputs.
     - sign-off's port budgets in the shift mode at both levels
   * - DR41
     - The plan said that the divider registers are not scan flops yet keep their output on
       their scan input, Levels and units said that the design has no clock gates, and the
       capture simulation's coverage read "every gate" in one section and "two gates" in
       another.
     - minor
     - The texts agree: the divider registers are scan flops off the chains, which toggle in
       shift mode behind the bypass muxes, the clock gates are named in Levels and units,
       and the scan capture covers every gate at both levels.
     - make scan-capture at both levels
   * - DR42
     - The clk_s limit of 595 ps allows (595 - 25) / 1.05 = 542.9 ps before derate at the
       latest sink. With the top's target raised from 530 ps to the latest clock's mean and a
       partition's spread and 10 ps of routed drift on top, a partition register reaches
       546.6 ps, 598.9 ps derated.
     - serious
     - The top's target is the latest clock's own arrival with no fixed figure above it, so
       the partitions' registers sit at that arrival, about 500 ps (run R39). The flat target check
       measures the derated arrival at every sink against 595 and 714 ps.
     - make check-targets (insertion at every sink), run R39
   * - DR43
     - No check was named that measures insertion at every sink or skew at every crossing
       flop across the hierarchy.
     - moderate
     - The flat target check already measures the derated latest arrival at every sink of
       clk_s, clk_h and clk_q, and the skew within each clock and at each crossing pair after
       derate, and fails above 595, 714 and 100 ps. Clock insertion and skew now names it.
     - make check-targets, run R39
   * - DR44
     - The padding residual (10 ps), pin residual (10 ps), tree skew (15 ps) and routed drift
       (10 ps) add up past the 30 ps and 20 ps skew shares of the budget table.
     - minor
     - The shares are replaced by the figures of the release run, and the flat target check
       holds the real skew to 100 ps, and the release to 91.2 ps. No finer delay cell is
       open, because the x1p and xp cells are barred.
     - make check-targets, run R39
   * - DR45
     - The estimate rule compared SS alone, the mean and latest alone, and left out the gates'
       own clock pins and the dividers. A quarter of a 7,900-flop group 30 ps late moves the
       mean by 7.5 ps.
     - moderate
     - The tree stage writes and the final report compares the earliest, mean and latest
       arrival of every group at SS and FF in both modes, with gate clock pins and divider
       registers as groups. A miss is mended in the tree stage's estimate. A group's earliest
       and latest arrival bound every sink, so no group per leaf buffer is kept. The lockup
       latches join after the tree stage and are timed by sign-off's hold in shift mode.
     - make check-targets (clock estimate), run R39
   * - DR46
     - A trunk pushed to M2 or M3 by congestion runs slower than the estimate, and no check
       read the routed layers of clock nets.
     - moderate
     - The target check measures the trunk wire below M4 on each final layout and fails above
       5% of all trunk wire. In run R36 the trunks lay 98 to 100% on their clock layers, so no
       tracks are reserved.
     - make check-targets (trunk layers), run R39
   * - DR47
     - A partition whose insertion changes by 20 ps moves every pin target by 20 ps, which a
       pin without padding cannot follow.
     - minor
     - The top's tree stage reads the partition's routed insertion and is built again when it
       changes. With the target at the latest clock's own arrival, a later partition raises
       the target by at most the change, and the flat target check holds 595 ps. A partition
       ECO that moves the insertion is outside this release.
     - make dependency of the top's tree stage on the partition's final report, make
       check-targets
   * - DR48
     - The port budgets count from the built mean arrival, while chip integration balances
       against one published insertion, so a band's registers 20 ps early hide a din miss.
     - minor
     - Port budgets follow the tree by sign-off's rule. Ironstone-NDC integration, Clocks
       gives the insertion of each release from its run, and integration balances against
       the figure of the release that it takes.
     - sign-off's port budgets, the integration guide's table from run R39
   * - DR49
     - The scan stage adds lockup latches on leaf nets after the tree stage, and the final
       check counted only added cells, so a resized or moved tree cell passed.
     - moderate
     - The rule names the latches as the scan stage's sinks. The tree stage fixes the clock
       network in place, and the final report compares its cells with the tree stage's by
       instance, master and place, with no exception.
     - make check-targets (clock cells), check-targets-bad, run R39
   * - DR50
     - Clock insertion and skew gave the partition's clk_h as 530 ps beside clk_s at 210 ps
       and tapped the dividers early, where Clock trees clocks them from the root.
     - minor
     - Clock insertion and skew gives one table of the release run and refers to Clock trees
       for the mechanism.
     - run R39
   * - DR51
     - Delay ahead of the clk_s root would also delay the dividers, so a divided clock that
       is latest would never be caught up.
     - minor
     - The delay goes between the root net and the tree's first buffer alone. The dividers
       hang on the root net ahead of it.
     - the tree stage's log (delay buffers per clock), run R39
   * - DR52
     - Chain order rule 4 moves a run's latest group to its end, so one hop in each top chain
       launches early by the run's spread at FF (8.8 ps for clk_q in release 1.1).
     - minor
     - The hop is an exception to rule 3 that hold repair covers. The floorplan check holds
       the run order and not the bins within a run.
     - sign-off's hold at FF in shift mode
   * - DR53
     - The 30 ps hold margin of the channel hops is not derived, and pin residuals, drift,
       leaf spread and derate use up to 27.6 ps of it.
     - minor
     - No change. The hops' hold is measured at FF at both levels and flat in every release
       run, and the partition's inputs keep their own margin.
     - sign-off's hold at FF, make flat-timing
   * - DR54
     - No mode times a capture cycle, where every clock is scan_clk and the clk_s to pclk
       synchronizer inputs meet on one edge.
     - minor
     - None in this release. Capture cycles stay an open item, and the scan capture
       simulation checks their function without timing.
     - make scan-capture (function only), open in the README
   * - DR55
     - The grade could come from sign-off's modes or from the environment in no set order, and
       the Makefile exports 1250. A 1,250 MHz run with 1125 left in the environment would time
       release 1.3's stage 7, 69.6 ps short at 800 ps, at 888.888 ps and pass it. The crossing
       report held only the 888.888 ps relations.
     - moderate
     - Every configuration names its grade in each mode, and the constraints take that variable
       ahead of the environment. Sign-off's constraint check fails a file of the other grade
       either way (period above 800 ps, uncertainty below 26.667 ps). The crossing report takes
       its relations from the grade and prints it.
     - run R42 (the 1,125 MHz partition timed at 888.888 ps with 1250 in the environment),
       make crossing-report at both grades, run R43
   * - DR56
     - The workload that gives power and IR drop ran with clk_s at 888.888 ps for both grades,
       so the 1,250 MHz cells' power, and a mostly dynamic drop, came out 10% low.
     - moderate
     - The 1,250 MHz configurations run the workload with +period_ns=0.8, which sign-off holds
       to the constraints' period within 1%, and the top takes the partition's power from the
       partition's run at that grade.
     - sign-off's power and ir checks of ndc_band_1250 and ndc_top_1250, make check-targets at
       1,250 MHz, run R43
   * - DR57
     - A bound of 888.888 ps on the pclk to clk_s handshake, the resets and scan_out would leave
       those paths easier at 1,250 MHz (864.9 ps required) than at 1,125 MHz (862.2 ps), so a
       layout closed at 1,250 MHz could fail the 1,125 MHz sign-off there.
     - minor
     - The bounds are one clk_s period of the grade, 800 ps at 1,250 MHz, so every setup check
       of that grade is at least as hard as at 1,125 MHz.
     - sign-off's slack at both grades, run R43
   * - DR58
     - nb_in's 230 ps inside the partition leave about 40 ps for its hold delay once the pin
       buffer and the derate are paid, half of what the hop budget set aside, while the hop
       keeps 46 ps of spare at 800 ps. SLVT chains widen the window by a few ps only.
     - minor
     - No change in this release. A wider share moves the 1,125 MHz configuration's nb_in
       budget, which stays as release 1.3's. With SLVT chains nb_in met with 3.5 ps of hold and
       over 1 ps of setup in sign-off's view, and the thin window is listed as open.
     - sign-off's setup and hold at nb_in at both grades, make flat-timing, run R43
   * - DR59
     - The reserve stage 7 split was called exact without saying how the basis value is cut. With
       both halves signed, B = 8 gives -8c and B = -1 gives -17c.
     - minor
     - The plan cuts B into a signed upper half B[7:4] and a zero-extended lower half B[3:0],
       and shifts the upper product left by 4 before the stage 8 sum. The move is not made in
       this release.
     - none needed in this release; an exhaustive unit test over every coefficient and basis
       pair comes with the move
   * - DR60
     - The plan gave every boundary path 86.2 ps less at the top, but cap_* reach the capture
       SRAMs on clk_h with 48 ps of uncertainty, so the top keeps 602 ps, not 626 ps.
     - minor
     - Speed grades gives the cap_* share, 83.6 ps less than at 1,125 MHz.
     - sign-off's setup of ndc_top_1250, make crossing-report at 1,250 MHz, run R43
   * - DR61
     - The plan pointed to hold margins that no section gave, while run R38 showed that a flow
       clean by its own margins can miss sign-off's shift hold.
     - minor
     - Speed grades gives each level's margins for every pass and how they are traced.
     - make hold-gap (runs R41 and R42), sign-off's hold at FF in both modes, run R43
   * - DR62
     - The plan gave 9.5 ms for a 2,048-sample fit at 1,250 MHz (9.56 ms), 10 um for the channel
       hops (about 100 um, the corner hop about 30 um), and left out the clk_s to clk_q
       crossings among the paths that lose 86 ps.
     - minor
     - Speed grades gives 9.6 ms, the hop lengths, and the crossings' 36.5 ps on release 1.3's
       layout at 800 ps.
     - run R41, make crossing-report at 1,250 MHz
   * - DR63
     - Shift mode asks the band inputs for about 48 ps of hold at FF (40 ps and 8 ps of
       uncertainty). The 132 um hops of bands 1 and 0 are shorter than that at FF, so the
       hold repair puts delay ahead of their buffers too, and "no other repeater" does not
       hold. In shift mode no register takes din, yet bands 3 and 2 carry 55 to 80 ps of hold
       delay for it, which costs them about 70 ps of setup at 1,250 MHz.
     - minor
     - The plan says that the net from each port to its buffer takes hold delay in every
       band. The delay is not removed in this release: the partition's view is written with
       scan_en free (DR18), so the top's timer cannot see that scan_en blocks din, and a
       hold exception inside scan_clk needs a proof first. Listed as open.
     - check-hops (held stage unchanged), sign-off's shift hold at FF, run R55
   * - DR64
     - With the stated 302 ps and hops of 143 to 150 ps, B = T - d - u - DL + 97 ps leaves
       21 to 28 ps at 1,250 MHz, against +40.9 ps in sign-off, and the table's margins do not
       follow from it.
     - minor
     - The plan gives B for din[52], whose view setup is -97 ps, says that the view's setup
       differs from bit to bit and that the arrivals carry the 5% derates, and takes every
       margin from the routed timing of the named run.
     - long-hops and sign-off's setup of ndc_top_1250, run R55
   * - DR65
     - Over the SRAMs the grid's via stacks leave 32 to 49 straight M6 tracks in the 6.24 um
       of each 65-bit bus, so the bus weaves, its delay is set by the router, and the plan
       misses its own 10 ps estimate target by up to 38 ps. Up to 11 fF of coupling moves a
       bit by about 12 ps, which no sign-off check times.
     - moderate
     - None in this release. Ports one and two rows apart and four other trials did not close
       the gap (run R53). Joining each SRAM stripe to every other strap, which halves the
       stacks, is left for a later release. The miss stays in signoff/pending.
     - make hop-estimate, runs R53 and R55
   * - DR66
     - The 4.0% cap was derived on 38,938 cells. R53 ended at 1,523 SLVT cells of 38,138
       against a cap of 1,525, so three SLVT cells from the ECO stage break it.
     - minor
     - The route stage caps the top at 3.8%, so the ECO stage has 0.2 points, about 75
       cells, within release 1.3's 4.0%. Taps, fill and decaps are not counted.
     - the SLVT share of the target check, run R55
   * - DR67
     - The rule is one clk_s edge in all four bands, which each band's setup and hold decide,
       not the spread. A band whose clock pin arrives late within the skew limit could take
       the pulse an edge early while the spread passes, and the plan gives no FF hold for the
       16 pulse pins.
     - minor
     - The spread stays a target. Flat timing holds setup at SS and hold at FF of each band's
       kern_apply, div_rst and rst_s chain in both modes, and the testbench checks the same
       edge. The plan gives the FF hold of the pulse pins (55 to 83 ps in run R53).
     - make flat-timing at both grades, the testbench's swap runs, run R55
   * - DR68
     - Two 256x64 kernel SRAMs hold 32,768 bits, enough for 128 sets at TAPS = 2, while the
       partitions are sized at TAPS = 3, which needs 46,080 bits for 128 sets.
     - serious
     - No change. This is DR7: TAPS = 3 was chosen, so a set takes two kernel words and only
       64 sets exist, as the specification states and the README lists as open.
     - train_known, train_band3, errors (DR7)
   * - DR69
     - TAPS = 2, lambda 0x400, a tone at half the sample rate beside one tone at 0.9 of full
       scale. The tone's sine column is about one LSB, so its release takes row 3's diagonal
       from about λ to 2^-10, its elements grow about 1,024 times and saturate, and the fit
       sets its error although its kernel is within 0.61 step of double precision.
     - moderate
     - A release row leaves the elements of its own row, which nothing reads again (rotation
       weight zero there). The case then ends without an error.
     - make trainer-unit, the review's case rerun on the model, run R57
   * - DR70
     - TAPS = 2, lambda 0x8000 to 0xFFFF, tone 3 at tone 0's increment. The truncated updates
       leave the repeated column's diagonal about λ·2^-12 off, the release takes it to zero
       or below, and the fit sets its error on a kernel within 0.59 step.
     - minor
     - A release row stops where it would take its own row's diagonal below 2^-10, so that
       column keeps λ, and sets the error only when it would do so at a later row.
     - make trainer-unit (the repeated tone at 0xFFFF), run R57
   * - DR71
     - As DR70 at TAPS = 3 with a neighbor, lambda 0x6000. Row 7's diagonal ends at 0.07 of
       the floor, its elements saturate, and one coefficient is 1.31 steps off.
     - minor
     - The stop of DR70 at 2^-10 covers it. The fit ends without an error, within 0.58 step.
     - the review's case rerun on the model, run R57
   * - DR72
     - An even lambda above 0x8000 leaves the tone weights at 2^-9, because the release
       keeps 15 bits of lambda − 1, while the document gave 2^-10.
     - minor
     - Trainer arithmetic gives 2^-9 for those values. Rounding up would take the tones
       below the floor.
     - Trainer arithmetic, Release rows
   * - DR73
     - λ = 4.0 also kept every coefficient within one step (0.96, 0.94 and 0.64 steps at
       TAPS = 1 to 3) and removed distortion in every fit, so λ = 1.0 was not the only such
       value, as the advice said.
     - minor
     - The precision table gives λ = 4.0, and the advice names 1.0 as the smallest such
       value, with 4.0 leaving about twice the distortion.
     - make trainer-model, run R57
   * - DR74
     - No unit fit used a lambda above 0x8000, so the release weight's second exponent and
       its truncation were never compared with the model.
     - minor
     - make trainer-unit fits at 0xFFFE with loud tones, whose kernel changes with that
       exponent.
     - make trainer-unit
