========================
Recife-EOC Design Review
========================

Cases 1 to 10 are the findings of the first review of the plan, in which reviewers who
had no part in it read the plan against the requirements, worked concrete cases through
it step by step and reported only faults that they could show with a failing case. Cases
11 to 15 come from a second review of the plan, made by reading the plan and the
requirements only. Both reviews came before the RTL was written: every finding was fixed
in the plan, the fixes are part of the Recife-EOC Specification and of the reference
model, and the RTL was built to them. Cases 16 to 18 come from a review by reading of the
outline that was re-planned from the placed areas at RTL freeze; their fixes are in the
specification's Floorplan section and in the floorplan check. Cases 19 and 20 come from a
review by reading of the clock gating plan and of its RTL on the quadrant and top branches,
made before the layouts were rebuilt. Cases 21 to 25 come from a review of the link test
ECO of release 1.2 (the specification's Link test and Link test ECO sections, the
interface, the RTL patch, the ECO script and its first layout) by a reviewer who had no
part in it, with simulations of the patched RTL and timing runs of that layout, made
before its sign-off. Cases 26 to 32 come from a review of the specification's Spare cells
section and its section on the room along the bottom edge, with the scripts behind them, by
a reviewer who had no part in the plan, on copies of the first layouts with spares. Case 33
is no review finding: sign-off's crossing check found it on the top of release 1.3 before its
record run, and it stands here with its fix. Cases 34 to 38 come from simulations of release
1.3 at its ports and from a reading of its clock and reset crossings against the documents.
The last column names the test or run that shows each fix on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 33 23

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Five triggers on consecutive crossings at L = 100, W = 4 and full rate. The
       oldest context wins each read slot, and the last scan ends about 40 crossings
       later, and the data it holds span 135 to 148 crossings. That overruns the 256
       entries and the 32-group index table, and a reused index entry returned hits
       from 128 crossings later as matches without a flag.
     - high
     - Each context holds the first group of its window from setup until its scan
       ends. L is limited to 128 - 8 - 8 ``N_CONTEXTS`` (72 at six contexts) and
       larger values are refused. Index entries carry a group tag and a drop flag, so
       an overrun sets the buffer overflow flag.
     - burst, ctx_overflow, buffer model and its counterexamples without the group tag
       check (4 and 8 slots)
   * - 2
     - An isolated quadrant kept running. Its region writer held its own ready high
       while the clamp showed the matrix ready low, and stored a copy of the waiting
       hit in every write slot. After it was enabled, its first windows reached back
       to before it ran and were reported present without a flag.
     - high
     - An isolated quadrant is held in reset. It is counted present from the first
       trigger whose window starts after its reset release.
     - enable_midtraffic
   * - 3
     - A quadrant isolated with triggers queued. The next frame opened with the stored
       mask 1111 and waited for a start word that the clamp would never pass, so the
       frame builder hung and all later triggers were lost. A word already past the
       clamp could also arrive after the flush and put the quadrant one trigger out of
       step.
     - high
     - At frame open the present mask is the set of quadrants that the trigger was
       sent to and that are still enabled. An isolated quadrant is marked truncated
       in each frame whose trigger it was sent, and its receive FIFO is flushed for
       a full round trip.
     - isolate_queued, message model and its counterexamples with the present mask from
       the sent mask and with the flush only while isolated
   * - 4
     - The frame builder restored the upper column bits, which made a hit 34 bits
       wide against 32-bit frame words and link FIFOs. Sent as two words, a full frame
       took 262 words against 160 per trigger.
     - medium
     - Hits keep the six-bit column within the quadrant and enter the frame
       unchanged, and the section header carries the quadrant. The stored word is
       {crossing[1:0], row, column[5:0], tot, fine}.
     - workload (frame size and trigger period), frame format against the model
   * - 5
     - The hit count came in an end word after the hits, and a section header could be
       written only when the whole section (up to 32 hits) sat in the top. A receive
       FIFO sized for one round trip then filled and the builder deadlocked.
     - medium
     - The quadrant sends a start word with tag, count and flags ahead of its hits,
       because a context has staged all its hits before it drains.
     - workload at full rate with W = 4
   * - 6
     - An APB write to a clk-domain register while ``clk`` was stopped. The request
       waited in the first synchronizer stage, the access timed out with an error,
       and the write still took effect when ``clk`` resumed.
     - medium
     - Every register that software writes is held in the pclk domain, where writes
       always complete. The clk side takes the values through a qualified crossing,
       and only status reads use a handshake, with a timeout and no side effects.
     - apb_clk_held, reset_clk
   * - 7
     - With the quadrants' interface pins at the center-facing end of their bottom
       edge, the signals of Q0 and Q1 (about 200) and the clock trunk all crossed the
       40 um bottom strip at the edge of the top center, against 190 tracks before
       derating.
     - high
     - The interface pins are on the quadrant's center-facing side edge, so Q1 and Q2
       connect directly. Only Q0 and Q3 use their channel and the bottom strip.
     - placed top, global-route congestion map; floorplan check script
   * - 8
     - The outlines did not close at 62% utilization. A quadrant of 570 um plus strips
       of 40 and 15 um exceeded the 620 um die, and the top center reached 70%.
     - medium
     - Quadrant 3.0 by 0.565 mm, strips of 20 and 40 um, top center 2.45 mm, die
       about 14.51 by 0.625 mm. The outline is set from the first synthesis.
     - utilization check
   * - 9
     - 256 columns over 14.5 mm give a 56.6 um pitch, and each region spans about
       906 um of matrix against 750 um of quadrant. The ports of regions 7 and 8 lie
       over the top center, up to 1.2 mm from their logic.
     - medium
     - The matrix buses run sideways in a 20 um top strip and in the upper band of
       the top center, and the link FIFO SRAMs sit in the center's lower half.
     - placed top, global-route congestion map; floorplan check script
   * - 10
     - An IR split of 0.6% for the quadrant and 1.0% for the top reached exactly 2.0%
       at 1.25 times the power, and the current's path up the quadrant's TopMetal1
       straps from the bottom taps (about 0.23%) was counted at neither level.
     - medium
     - The split is 0.7% for the quadrant and 0.8% for the top, 1.875% at 1.25 times
       the power. The top's TopMetal1 risers rise from the taps through gaps in the
       quadrant's straps, and TopMetal2 straps at most 60 um apart tie them to the
       quadrant, so the whole path is counted at the top.
     - signoff ir at both levels; floorplan check script (tap count and place)
   * - 11
     - A quadrant isolated in the middle of its section broke the framing. The
       section header had been sent and its hits never came, and since hits use all
       32 bits the receiver lost step.
     - high
     - The builder sends the filler word 32'hFFFF_FFFF up to the announced count and
       sets the quadrant in the trailer's truncated mask. The receiver discards that
       section.
     - isolate_queued
   * - 12
     - The crossing phase was never aligned to the real bunch crossing, because the
       phase counter started at the release of the reset.
     - high
     - The first ``ttc_count_reset`` after ``rst_n`` sets the phase (cycle 0, crossing
       k spans cycles 4k+1 to 4k+4). No hit or trigger is accepted before it, and
       later count resets leave the phase unchanged.
     - every bench run (alignment at a cycle after reset that is not a multiple of
       four), reset_clk
   * - 13
     - Setting a quadrant's reset register with triggers queued hung the frame
       builder, because only the isolation register was handled.
     - high
     - The quadrant reset register also asserts the quadrant's isolation, so
       truncation, the flush and the presence rule apply.
     - isolate_queued
   * - 14
     - After a reset of one domain, the settings on the clk side depended on the
       parity of earlier writes, because the transfer was based on a toggle.
     - medium
     - The settings word is transferred by a request/acknowledge handshake that
       repeats continuously. After either reset, once both domains run, every setting
       is transferred again, and the reset values are in force until then.
     - reset_clk, reset_pclk, reset_both
   * - 15
     - A hit that waited for its write slot across a group boundary was matched four
       crossings late, because the new group's index entry opened before the hit was
       written.
     - high
     - The stamp is the crossing of acceptance. The index entry of a new group opens
       in phase 1 of its first crossing, after the phase-0 write of any hit waiting
       from the previous group, and a hit waits at most one cycle.
     - workload (hits in phases 1 and 3) and random with seed 1 (hits in phases 0 and
       2), buffer model and its counterexample without the group tag check at L = 6,
       which writes a waiting hit in phase 0 before the new entry opens
   * - 16
     - The plan gave 62% utilization without saying which area it is taken on. Read
       on the core rows instead of the partition's outline, the same placed quadrant
       reads 62.8% instead of 61.7%, so a floorplan could pass or fail the target and
       the die-area goals depending on the reading.
     - medium
     - Utilization is defined once, as the placed area at detailed placement over the
       partition's outline, and for the top center over the span between Q1 and Q2 at
       the partitions' height. The floorplan check measures it so.
     - floorplan check, utilization items (run record "Outline for 62% utilization")
   * - 17
     - At 154 rows (591.46 um) the quadrants and the top center need 14,481 um at
       62%, 31 um more than the 14,450.48 um between the channels, so they cannot all
       reach the target.
     - medium
     - The partitions are 155 rows high (595.24 um), which holds the placed area at
       61.75%. A quadrant width of 3,229.44 um puts the quadrants and the center
       within half a point of 62%.
     - floorplan check on the 155-row layouts: quadrant 61.7%, top center 62.1% at
       detailed placement (run record "Outline for 62% utilization")
   * - 18
     - The die-area goals hold the quadrant and the die but not the top center.
       Quadrants 3,250 um wide pass the quadrant's goal and leave a center about
       1,450 um wide at about 65.5%, which both goals let through.
     - medium
     - The floorplan check judges the top center against 62% within half a point on
       its own, beside each quadrant.
     - floorplan check, top-center utilization item, and its failure on the outline
       of the previous layouts (run record "Outline for 62% utilization")
   * - 19
     - The region stage copies of the crossing count, the settings and the BIST address
       (``region_crossing``, ``region_latency``, ``region_window``, ``region_bist_addr``,
       ``region_bist_pattern``) are clocked through gates that open when the quadrant
       stage differs from the copy, and they have no reset. In the four-state run of the
       netlists with quadrant 1 isolated, every copy in quadrants 0, 2 and 3 starts unknown,
       so its enable is unknown and the gated clock rises from 0 to unknown. The kit's
       flip-flop model keeps an unknown output on such an edge unless D equals Q, so the
       copy never becomes known. Hit stamps and index entries follow it, and ``link_data``
       carries unknown bits (XPROP FAIL). The RTL four-state runs pass, because an RTL
       register loads on any rising edge. With the kit's models of ``sg13g2_slgcp_1`` and
       ``sg13g2_sdfrbpq_1``, Q was still unknown after six edges with a known D.
     - high
     - The region stage takes every edge again, as the other distribution stages do. A reset
       term in each enable (``~rst_n | (crossing != region_crossing)``) would also load every
       copy while the quadrant is held in reset, and the same cell trial with it gives a
       known Q, but the change tests cost placed area that the quadrant's 62% utilization
       could not take, for about 1.1 mW.
     - ``make netlist-xprop`` (own checks), isolated runs of the four quadrants on the
       netlists, which pass on the release 1.1 layouts. The RTL runs of ``make xprop`` in
       CI do not show it.
   * - 20
     - In the buffer controller the scan fields of the three read tags, ``match_context``,
       ``done_context``, ``done_overflow`` and ``expiry_start`` are clocked when their input
       differs from them, and have no reset. Their inputs come from the scan register,
       which is unknown until the first scan, so a reset term would not clear them. In the
       four-state reset run of the netlists all quadrants are enabled and triggers come
       from cycle 200 after alignment. When the first scan of a region ends, ``done_valid``
       rises while ``done_context`` is still unknown, so ``done`` of that region becomes
       unknown in every context. Once this has happened in all four regions, every
       context's ``ready`` is unknown, the order queue drains on it, and ``out_valid`` and
       then ``link_valid`` are unknown (XPROP FAIL). The isolated runs fail the same way.
     - high
     - Each read tag stage is loaded whole with the valid of the stage before
       (``issue_valid``, ``read_valid_1``, ``read_valid_2``), the three context outputs and
       ``match_word`` with ``read_valid_3``, and ``expiry_start`` in the read slot. These
       enables come from registers with a reset, and each register is read only after such
       a load, so the outputs are unchanged wherever they are used.
     - ``make netlist-xprop`` (own checks), reset run and isolated runs on the netlists,
       which pass on the release 1.1 layouts. The RTL runs of ``make xprop`` in CI do not
       show it.
   * - 21
     - BIST and the link test both in force, then ``LINK_TEST`` written 0 with BIST still
       on. The stop keeps the link word gate open in every cycle, while ``test_run`` still
       holds ``link_valid`` high to the end of slot 3, so each of the last two pattern words
       is sent for one cycle and then as 0 with ``link_valid`` high (a patched-RTL run
       showed cabf, 0000, 8106, 0000). It happens when the test ends in slots 0 to 2.
     - high
     - The gate enable leaves the stop out while the test or ``test_run`` is in force
       (``clear & ~(link_test | test_run)``); in the ECO the OR of the two, which the
       ``test_run`` gate already has, drives the term.
     - reset_clk run, part that clears ``LINK_TEST`` under BIST in each of the four slots;
       it fails on the former enable (data changed within a link word)
   * - 22
     - Both new clock gates took their clock from the last delay buffer of the link word
       gate, about 630 um away. That buffer's load rose from 0.008 to 0.136 pF and its slew
       to 0.438 ns, the link word registers took their clock 0.41 ns later, and the flat
       clk skew at the slow corner read 0.804 ns against the 0.7 ns limit (0.552 ns at
       release 1.1).
     - high
     - Each new gate borrows the delay chain of the nearest clk gate that has not lent it
       yet and stands beside that gate.
     - flat timing of the ECO: skew 0.582 ns slow, 0.300 ns fast
   * - 23
     - Only the RTL patch existed: no run wrote 0x1C, read ``APPLIED[25]`` or covered a
       case of Link test against traffic, and the four-state RTL runs in CI read the
       unpatched RTL.
     - medium
     - The testbench patch adds the link test parts and the quadrant restart to the
       enable_midtraffic, reset_clk and isolate_queued runs, and the four-state RTL runs
       read the ECO's RTL.
     - sign-off bench, coverage and mutants of the ECO; ``make xprop``
   * - 24
     - ``settings_hold[23]`` was clocked from a pclk trunk net, not from a leaf, because the
       search for a net with room took any net of the tree.
     - low
     - The search takes only leaves, nets that drive no repeater.
     - the ECO's netlist (``clknet_leaf_7_pclk``)
   * - 25
     - The interface's rule for a running region left out the link test, which holds every
       quadrant in reset.
     - low
     - The rule names the link test beside BIST.
     - Recife-EOC Interface, Matrix ports
   * - 26
     - The shared tie cell under an SRAM and its net had one name (``sram1_tielo_0``), which a
       Verilog module cannot hold: the hand-off netlists of both levels failed to read, and
       sign-off's equiv, rtl and structure checks stopped on them.
     - high
     - The net takes the cell's name with ``_out``.
     - sign-off equiv, rtl and structure on the release layouts; the equivalence checks of
       ``make ci``, which read the hand-off netlists
   * - 27
     - The SRAM tie sharing followed only buffers back to a tie cell, while synthesis drove
       the constant pins through inverter trees up to ten cells deep: the top's SRAMs still
       had 43 to 110 tie cells each, and three quadrant SRAMs shared none.
     - high
     - Inverters are followed too, each turning the value, up to 16 cells deep.
     - the detailed placement log of each level: every SRAM's 77 tie-low pins on 10
       cells, and 14 to 33 tie-high pins on 2 to 5
   * - 28
     - The bound on the fullest 50 um stretch failed on the whole top (1,833 stretches above
       it, most in the center above the strip), the fixes served only the bottom strip, and
       2.4 um plus 3.84 um is 12.48% of 50 um, not 12%.
     - high
     - The bound is 87.5%. Cell padding that would hold it everywhere raised the top's
       global route overflow from 14 to over 250 edges in two trials, so it is not used, and
       the bound is a listed miss of the floorplan check.
     - floorplan check ``rows`` (MISS with the figure; fails with ``--no-listed`` and on the
       packed bottom strip of release 1.2)
   * - 29
     - A metal-only change could not mend a hold miss (no delay cell in a group) nor release
       a spare flip-flop's reset without spending an inverter, and some spare flip-flops lie
       beside clock leaves that already drive eight sinks.
     - medium
     - Each group has a delay cell (``sg13g2_dlygate4sd3_1``) and a tie-high cell. The
       group's ``buf_2`` can serve as a new leaf for a spare flip-flop, which the integration
       notes describe.
     - spare report of each level; floorplan check ``grid`` (every logic cell within 240 um
       of each type, the delay cell included)
   * - 30
     - The floorplan check fails on any spare in a scan chain, while a later change that
       uses a spare flip-flop would stitch it into a chain as release 1.2 did.
     - medium
     - A spare that a change uses leaves the spare report, and the check holds only the
       spares in the report.
     - Recife-EOC Specification, Spare cells; floorplan check ``spares`` (bad case of a
       reported spare in chain 2)
   * - 31
     - Only five groups lay within 240 um of the link assigner, where the change of release
       1.2 used 12 flip-flops and 15 XORs.
     - medium
     - The bottom strip has twice the points under the center, beside the link and
       register ports. A bus-wide change still needs the groups of a wider area, as the
       specification states.
     - spare report of the top
   * - 32
     - The utilization tolerances do not add: with 0.7 points of spares in the center, a
       figure without them above 62.3% passes its own half-point bound and fails the
       one-point bound with them.
     - low
     - The center's grid is sized from its figure without spares, and the run record gives
       both figures.
     - floorplan check ``utilization``
   * - 33
     - The top's synthesis built the scan bypass of the clk reset synchronizer
       (``scan_mode ? rst_n : second_stage``) of gates with a consensus term
       (``rst_n`` AND ``second_stage``), so that the choice cannot glitch. Through that term
       ``rst_n`` reached the clear pin of 1,610 registers in ``func`` mode without passing the
       synchronizer, and sign-off's reset crossing check failed. Release 1.2's netlist had a
       multiplexer cell there.
     - medium
     - The final stage of the top replaces those gates by one ``sg13g2_mux2_1`` and an
       inverter (``scripts/reset_choice.py`` finds the gates from the cells' Liberty
       functions). The multiplexer can glitch only while ``scan_mode`` changes. The RTL is
       unchanged; a multiplexer cell inside ``eoc_reset_sync`` would hold the structure from
       synthesis on.
     - sign-off ``crossings`` (``reset/rst_n``), ``equiv`` and ``rtl`` on the top
   * - 34
     - Q0 and Q1 enabled, L = 40, W = 4, frames queued behind each other, so that the receive
       FIFO holds ``out_ready`` low. A start word that waited for room in the quadrant's
       output FIFO announced four hits and was followed by two, then by the next trigger's
       start word, which the frame builder copied into the section as hits.
     - high
     - The drain's region register steps to the first non-empty region only together with
       the start word, as it does between regions.
     - bench run ctx_overflow (frames queued behind two links, a quiet region 0)
   * - 35
     - ``BIST_CTRL`` cleared 900 to 5,300 cycles into a run with no trigger sent: every
       enabled link sent two or three words of march data with ``link_valid`` high.
     - high
     - The collars' read data valid follows functional reads only, so march reads still in
       the operation pipe never reach the link serializer or a buffer controller.
     - bench run enable_midtraffic (two cleared runs around a whole run)
   * - 36
     - A ``STATUS`` or ``TRIGGERS`` read in the first pclk cycles after a reset of the pclk
       domain alone ended with ``apb_pslverr`` although ``clk`` ran.
     - medium
     - The synchronizers into the pclk domain have no reset and follow the clk side. A read
       while the clk domain is in reset still ends with ``apb_pslverr`` in its second access
       cycle.
     - bench run reset_pclk (reads from each pclk edge around the reset)
   * - 37
     - ``rst_n`` falling 60 to 131 ns after the clk side acknowledged a ``TRIGGERS`` read: the
       held status word took the reset state's word while the pclk side loaded it, and the
       read ended with 0x00000000 and no error.
     - medium
     - The held status word takes no clock in reset.
     - bench run apb_clk_held (``rst_n`` swept over a read)
   * - 38
     - The UPF named ``isolation[q]``, sense high, as the clamps' isolation signal, one cycle
       ahead of the clamps' own register and without the scan-mode override.
     - low
     - The UPF names ``u_clamp_N/enable``, sense low.
     - own check ``upf-isolation``

The reviewers also worked through the following and found them sound: the two-cycle
SRAM read capture (A_DOUT changes only on a read in the kit's model, and the
clock-to-output time is 5.08 to 5.19 ns in the SRAM datasheet, Timing
Characteristics), the four distribution stages (at most about 4.25 mm for one
stage), the quadrant stream in one cycle over about 4 mm, the port budgets, the link
FIFO slots (one write and one read in four cycles), 134 of 160 frame words per
trigger, context occupancy at 1 MHz (at most 2 contexts busy), the mirrored region
mapping, hold into the SRAM inputs (one delay cell per pin at the fast corner) and
clamps whose enables reset to isolated. The review of the clock gating plan found sound
the load conditions behind every new gate on both branches (the gates above the context
words, the index table and the scan queue included), the reset term in both levels of the
index table's gates, the asynchronous reset of every gated register in the top under a reset
of either domain alone, enables taken after the synchronizers and after the clamps,
``scan_en`` on the test enable of every gate, and the plan's power arithmetic. The review of the link test ECO found sound the
seed, bit order and first words of the pattern, the frame half being 0 at every pattern load
(in random runs), the entry and exit timing without BIST, link enable changes during the
test, a reset of either domain alone, the reset values, the crossing of settings bits 22
and 23, the new registers' scan chains and the shift run, the five four-state runs on the
ECO netlist and a variant with the test on, and the generators' clock gating.
