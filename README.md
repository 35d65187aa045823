# Malinau-CHM

Malinau-CHM is the tracking channel matrix of a space GNSS receiver. It takes
four bands of 3-bit I/Q samples on its west edge, tracks 64 channels (16 a
band, time-multiplexed on one engine a band) with double-estimator correlation
and shaped multipath taps, closes the carrier, code and subcarrier loops in
hardware, and streams observables south on AXI4-Stream. Software configures it
over APB3. It is built on IHP SG13G2 at 117.6 MHz in two levels: the band
partition `chm_band`, hardened once and placed four times, and the top
`chm_top`, with 17 SRAMs in all.

![chm_top final (run R42): the four bands (grey) about the spine, whose logic is shaded by how densely it covers each pixel, with the code store's four SRAMs and the loop-state SRAM (blue) at mid-height; the empty square at the northeast corner is the keep-out. Drawn by scripts/layout_picture.py from the final DEF.](doc/images/chm_top_routed.png)

The band alone is in `doc/images/chm_band_placed.png` (placed) and `doc/images/chm_band_routed.png` (routed and signed off, run R18). The top picture is made by `scripts/layout_picture.py build/chm_top/final.def doc/images/chm_top_routed.png --lef build/chm_band/views/chm_band.lef`.

## Status

The design is the RTL of commit 3527343, with the four changes made after
release 1.0 that are listed last under the freeze below. Each level's
sign-off on that RTL, and the last layout that each level finished:

| Level | Sign-off on the current RTL | Last finished layout |
|---|---|---|
| `chm_band` | SIGNOFF PASS (run R43 at e97a38d from an empty build, 29 checks, recorded in `runs/signoff.csv`): setup +0.230 ns, hold +0.050 ns, 72.42 mW, DRC and LVS clean; every recorded figure equals R42's and R41's | R43, e97a38d |
| `chm_band_eco` | SIGNOFF PASS (run R44: every script of the band's kit-update ECO on R43's band, built at 0c82cc3 and signed off at ab28019, 30 checks, recorded): setup +0.077 ns, hold +0.010 ns, 73.04 mW, DRC and LVS clean; every recorded figure equals R42's and R41's | R44, 0c82cc3 |
| `chm_top` | not signed off with the current flow. R42's layout passed sign-off (stages built at 8bbf07f and 4f53fff, signed off at c9201d7, 30 checks, recorded: setup +0.129 ns at slow, hold +0.052 ns, DRC and LVS clean, IR drop 0.345%, 381.63 mW), but the final top built at e4686b2 by the same flow, its GDS read whole, has seven band input nets over the antenna limit (up to 486 against 200). The current flow puts a diode beside each band and SRAM input (e97a38d) and routes every repair round incrementally (ab28019). Its layout, run R44 on R43's detailed route, passed its first three routed repair rounds with 0 markers and the band clock pins within 0.1 ns of balance at slow (29 and 14 hold buffers in the second and third rounds, against R43's 1,462 and GRT-0232); its fourth round (`route_fix`) was still in detailed routing at the end of the session, so the top has no final database, no sign-off run and no final-GDS antenna reading | R42, 4f53fff |
| `chm_top_eco` | not signed off: its scripts have not been run on a top with the pin diodes | R37, 04260d7, on release 1.0's RTL |
| Flat timing | passes in every mode at slow and fast on R42's layouts (func setup +0.128 ns at slow, hold +0.050 ns at fast); not read on R43 or R44 | R42, c9201d7 |

The bands' abstract and the SRAMs' LEFs give their input pins no antenna
gate area, so sign-off's antenna check passes nets that end at those pins
while the gates inside read the top's wire. `make antenna-strict-chm_top`
reads the top's whole GDS with the kit's antenna rules, a diode counted
only from the metal that joins it (`doc/checks.rst`, Section 11). On run
R43's top after its detailed route, with the pin diodes, it lists four
gates of two nets from 200.0 to 210.7 and none above 220, where the
final top built at e4686b2 had seven band inputs from 240 to 486
(`runs/R43_top_pin_diodes.rst`). No final top with the pin diodes has
been read yet, since run R44's top has not reached its final stage.

Every routed repair round of both levels routes only the nets that it
changed; a full route of the top is left as the fallback of an
incremental global route that overflows. Taken off and routed again in
full in the top's first round, the `core_clk` trunk across the SRAM stack
came out 36% longer, the top's registers 0.54 ns later at slow than the
band clock pins that the round had just balanced, and the second round
met 652 hold misses, 1,462 hold buffers and GRT-0232
(`runs/R44_top_incremental_rounds.rst`). Routed incrementally, the
second round found the band pins within 0.1 ns at slow and added 29 hold
buffers.

The top ECO is not signed off with the current flow, and flat timing has
not been read on the current RTL's layouts since R42. Run R42
(`runs/R42_signoff_new_machine.rst`) builds every level from an empty
build folder in a clean clone. Its top keeps signal routes off Metal4
over the SRAMs (8bbf07f) and lays its TopMetal1 tracks at the legal
3.28 um pitch (4f53fff), with which its detailed route reached 0 markers
after 12 iterations, where R41's had not converged after 21. The top's
kit-update ECO scripts (`eco/eco.mk`) last finished at 04260d7 on R35's
top. Their run on R42's top left no result, since its build folder was
lost, and they have not run on R43's or R44's top; they all stay in the
build until a run shows which of them the new top no longer needs.
R42's sign-off runs were started by `make -j2 signoff` (band and band
ECO) and by hand with the `signoff-chm_top` recipe's command after `make
chm_top-route` (top), not yet by one `make signoff` from start to end.

Release 1.0 is commit 04260d7 (tag `v1.0`): the RTL, constraints, flow
and sign-off configurations at that commit built the databases of runs R32
to R37, and every level passed sign-off there:

- **SIGNOFF PASS chm_band**: `make -j2 signoff` from an empty build at
  1dc4916 (run R32, 29 checks), and again at 89cb3cf (run R36), with every
  recorded figure equal.
- **SIGNOFF PASS chm_band_eco** under the release bars (`signoff run
  --release`, 31 checks): built at fb8ed62 (run R33), setup +0.061 ns,
  hold +0.026 ns, 72.01 mW.
- **SIGNOFF PASS chm_top** (run R35, 89cb3cf, 30 checks): setup
  +0.029 ns at slow, hold +0.032 ns at fast, electrical 28 of 28, DRC and
  LVS clean, IR drop 0.188%, 379.43 mW. Flat timing across both levels
  passes in every mode at slow and fast (setup +0.043 ns, hold +0.032 ns).
- **SIGNOFF PASS chm_top_eco** under the release bars (run R37 at 04260d7,
  32 checks): setup +0.099 ns at slow, hold +0.043 ns, 382.68 mW, every
  banned cell replaced, SRAMs, bands, outline and pins as signed off. Flat
  timing across the ECO levels passes in every mode at slow and fast
  (func setup +0.042 ns, hold +0.026 ns at fast).

The run records in `runs/` give each run's stages and figures, and
`runs/README.rst` lists them.

The RTL is frozen at commit 83c1439: from there on an RTL change needs a
reason from a report, a review or a failing test, and CI runs coverage.
Changes since the freeze, each with its reason:

- The time base registers its next-epoch and next-PPS sums a cycle ahead
  of the fire (Top Services Specification, Section 2), because sign-off run
  R23 missed setup by 0.714 ns at slow on the 48-bit epoch sum from
  `u_apb.epoch_period` to `u_time_base.epoch_next`.
- The tracking engine's update holds the loop-state SRAM for ten cycles, as
  the Tracking Engine Specification, Section 5.2 states. It held it for
  eleven and wrote word 3 twice with the same value.
- A commit that the band refuses cleared the loop state of the channel it
  names, against the Malinau-CHM Interface Specification, Section 3.5, as
  the refused-commit check of `+test=commit` showed. The band now answers
  each commit with a response whose bit 0 says whether it was accepted, and
  the APB slave clears the loop state only on acceptance.
- The APB slave's copy of a band's staged enable took staging writes of
  word 0 that the band refuses while a commit is pending, so a later commit
  that loaded enable set left the loop state uncleared, as the
  staged-enable check of `+test=commit` showed. The band now also answers
  each write of staging word 0 with its acceptance in bit 0, and the copy
  follows only accepted writes.
- The tracking engine abandons an update whose dump block is earlier than
  the start block of the channel's latest accepted commit (Tracking Engine
  Specification, Section 6), because the reassignment margin rested on a
  measured handling time (design review finding R5).
- A band clears a channel's start flag when an update of the channel
  applies, and reads a dump block exactly 2^15 blocks past the start block
  as later (Band Engine Specification, Sections 1 and 7.3). The flag stayed
  set, so a channel tracking for 2^15 blocks past its commit lost every
  update for the next 2^15 blocks, as the count-move run (`make bench-wrap`)
  showed with three dump records that differed from the model's.
- The time base finds the sign of each due compare (TIME less EPOCH_NEXT or
  PPS_NEXT, modulo 2^48) with a prefix tree of less and equal pairs in place
  of a carry-select subtractor, because run R27 missed setup by 0.096 ns at
  slow on `u_time_base.time_count` to `u_time_base.pps_due` through 55
  gates. Behaviour is unchanged: `make time-base-equiv` proves every
  register and output equal to the earlier RTL.

The four changes after release 1.0, each checked by a run that failed
on the RTL before it (the R41 record gives the figures):

- The shaped taps cancel echo bias. Both shaped windows lie at the end of
  every segment, SA reaching 1/64 chip or cycle past it, and both
  correlate with the next segment's value negated; the engine starts the
  shaped sum from -(W_P >> 6) and keeps an eighth of the delay
  discriminator; a BPSK channel is found by its subcarrier taps and
  corrected on its code error whatever DOUBLE (Engine Datapath
  Specification, Section 1.6; Tracking Engine Specification, Sections 2.2
  to 2.4). The `lock` run checks echoes in phase and in antiphase (below
  0.6 of the bias without SHAPE) and long echoes (no more than 0.01 chip
  above it), under the conditions listed in the open items.
- The replica steps the subcarrier, and the carrier with it, by half a
  cycle when it lies more than a quarter cycle from the code fraction,
  and the code loop always takes the code taps' error (Engine Datapath
  Specification, Section 1.5); the `lock` run's half-cycle checks cover
  it.
- The sample-live flags of the time base and of each band's ring fall
  and rise on `core_clk` (`rtl/chm_live_sync.sv`); `make
  bench-smp-reset` covers it.
- Each side of the APB crossing is reset by its own domain only, with
  synchronous link flags and three-stage toggle synchronizers (Malinau-CHM
  Interface Specification, Section 7); `make bench-apb-reset` covers it.

The top's synthesis is within its limit on this RTL (41,476 logic cells
against 42,000, run R41): the delay taps' mean keeps the pair's first tap
in its own register, and the code error is loaded in the preparation
state.

Each change to the composite discriminator was reviewed from the
requirements and the specification alone (findings D1 to D10, E1 to E8
and F1 onwards in the design review record).

The table below gives each target against its measured result, with the run
and commit that made it. Run records are in `runs/`, and `runs/signoff.csv`
holds the recorded sign-off figures (band R29, R30 and R32, equal, and R36 from an empty build equal again; band ECO E1 and R32, equal, which R33's release run of the band ECO matched within the record's bounds; top R35; top ECO R37, which its release run matched). The
verdicts of `make signoff` are the last lines of `build/signoff/LEVEL.log`
for `chm_band`, `chm_top`, `chm_band_eco` and `chm_top_eco`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, band routed and extracted, slow 1.08 V 125 C, 5% OCV, 255 ps | setup and hold met in every mode at every corner | setup +0.230 ns (`u_replica.sub_phase[8]` to `g_lane[1].sub_position[11]`), hold +0.050 ns (worst corner): met | R43, e97a38d (R42 at 8bbf07f and R41 at 3207079 the same; R38: +0.403 and +0.024 ns; release 1.0: +0.327 and +0.035 ns, R32) |
| Band sign-off checks | SIGNOFF PASS | SIGNOFF PASS from an empty build: 29 checks pass, the lock compared among them; 5 not applicable (frozen, rebuilt, levels, faults, record) | R43, e97a38d (R42 and R41 the same; R38, R40 on earlier RTL; release 1.0: R32) |
| Band kit update ECO | no banned cell, SRAMs, outline and pins as signed off, SIGNOFF PASS with the same limits | banned cells replaced, none left; SRAMs, pins and outline unchanged (frozen check: 6 of 6); after one repair round on its routes setup +0.077 ns, hold +0.010 ns, 73.04 mW, cell area 939,170 um2, DRC and LVS clean; SIGNOFF PASS chm_band_eco (30 checks, recorded) | R44, 0c82cc3, on R43's band (R42 and R41 the same; R38: +0.206 and +0.030 ns; release 1.0: setup +0.061 ns, 72.01 mW, R33) |
| Top kit update ECO | as the band's, on the ECO band's views | 20 buf_1, 3,070 inv_1 and 1,764 a22oi_1 replaced, none left; SRAMs, bands, outline and 325 pins unchanged (sign-off's frozen check: 0 changes); after five repair rounds on its routes setup +0.099 ns at slow, hold +0.043 ns, electrical met, 382.68 mW, cell area 1,161,336 um2, DRC and LVS clean; SIGNOFF PASS chm_top_eco under the release bars (32 checks, the lock and the recorded figures compared among them) | R37, 04260d7 (R35 after two rounds: setup -0.008 ns and one SRAM output at 66.42 fF) |
| Band DRC and LVS | no marker, every pin on its net | 0 markers of the main and extra rules (862 rules), LVS passes; the kit SRAMs are black boxes there | R41 (release 1.0: R32) |
| Static IR drop, band | 1.5% of the 3% per rail | 0.165% (VDD, 1.98 mV) and 0.066% (VSS) from the TopMetal2 crossing points of the integration notes | R41 (R38: 0.136%; release 1.0: 0.104%, R32) |
| Static IR drop, top, and the split between the levels | 1.5% each of the 3% per rail | top 0.345% (VDD, 4.14 mV) and 0.124% (VSS, 1.48 mV), band 0.165%: 0.510% together, from the TopMetal2 crossing points of the integration notes | R42, c9201d7 (release 1.0: top 0.188%, R35) |
| Band power, workload run | .. | 72.42 mW (typical corner, extracted) | R41 (R38: 72.15 mW; release 1.0: 71.44 mW, R32) |
| Band clock insertion delay and SRAM advance | at most 1.75 ns at slow, SRAM advance 0.45 to 1.2 ns at slow (Malinau-CHM Specification, Sections 8 and 5.2) | core_clk 1.616 ns mean register arrival at slow, port skew 0.303 ns, clock slew 92.2 ps at typical (sign-off run); SRAM advances 0.511 to 0.684 ns at slow (clock report on the final band) | R42 (R41 the same; release 1.0: R30, advances 0.492 to 0.642 ns) |
| Core clock, top placed | WNS no worse than -0.43 ns at placement | +0.190 ns (TNS 0), hold +0.128 ns | R32, 1dc4916 (R28 to R30 the same) |
| Top after its tree and global route | setup and hold met, no overflow | after the tree +0.073 ns and -0.834 ns on the placement estimate of long clock wires; global route 0 overflow, then setup -0.895 ns (observables output registers) and hold +0.032 ns after its repairs: setup missed, repaired on the routes | R30, 21d1ec0 (R29 the same) |
| Top routed, sign-off timing | setup and hold met in every mode at every corner, no router marker | 0 router markers after every routed stage; setup +0.129 ns at slow (`dump_channel[5]` to `u_observables.lost_new_q[3]`), hold +0.052 ns (worst corner), recovery and removal met, electrical 28 of 28: met. The flow's own final report reads setup -0.185 ns, since it reads the SDC before the SPEF (see open items) | R42, signed off at c9201d7 (release 1.0: +0.029 and +0.032 ns, R35) |
| Top sign-off checks | SIGNOFF PASS | SIGNOFF PASS chm_top: 30 checks pass, the lock compared among them; 4 not applicable (frozen, rebuilt, faults, record) | R42, c9201d7 (release 1.0: R35) |
| Top DRC and LVS | no marker, every pin on its net | 0 markers of the main rules (590 rules), antenna check passed, LVS passes; the signed-off band and the kit SRAMs are black boxes there | R42 (release 1.0: R35) |
| Antenna rules, whole top GDS | no gate over the technology LEF's limit of 200, a diode counted only from the metal that joins it (up to 220 may stand in the check's deck copy) | The final top built at e4686b2 (R42's flow): seven band input nets over, 240 to 486 on Metal3 and Metal4: fails. R43's top after detailed routing, with the pin diodes: four gates of two nets from 200.0 to 210.7, none over 220: passes (`scripts/antenna_strict.sh` on a GDS that `flow/tcl/finish.tcl` wrote from that stage's database in a scratch folder, 3,029 s on six threads). No final top with the pin diodes exists yet (run R44's top was still in its `route_fix` round at the end of the session) | R43, e97a38d; e4686b2 |
| Top power, workload run | .. | 381.63 mW (typical corner, extracted; each band at the 72.42 mW of its own run) | R42 (release 1.0: 379.43 mW, R35) |
| Flat timing, both levels extracted | setup and hold met in every mode at slow and fast | func setup +0.128 ns at slow; hold +0.060 ns at slow and +0.050 ns at fast in every mode; 0 unannotated nets: met | R42, c9201d7 (release 1.0: +0.043 and +0.032 ns, R35) |
| Flat timing across the ECO levels | setup and hold met in every mode at slow and fast | func setup +0.042 ns at slow, into band 3's `code_rsp_q[39]` from the code store's return select; hold +0.044 ns at slow and +0.026 ns at fast in every mode; 0 unannotated nets: met | R37, 04260d7 (top ECO) with R33's band ECO (R35 after two rounds: func setup -0.327 ns into band 3) |
| Top clock tree, routed | band clock pins lead the top registers by the band insertion delay, within 0.1 ns; top mean at most 3.2 ns; SRAM advance 0.45 to 1.2 ns | core_clk 2.816 ns mean at slow; band pins -0.071 to -0.016 ns of balance at slow; SRAM advances 0.575 to 0.964 ns at slow (clock report); sign-off's port skew 0.373 ns on core_clk (at most 0.5), 0.494 ns on smp_clk (at most 1.466), 0.207 ns on apb_clk (at most 0.6), clock slew 91 ps at typical: met | R35 |
| Pass length | at most 68 cycles | 68 (`FIGURE pass_cycles 68`, workload run) | bench, R18 |
| Band logic cells, synthesis | 30,000 planned in the limits, 45,000 allowed | 38,175 logic (81,854 with ABC's buffers); 6,488 flops | R32 (R29, R30 the same) |
| Top own cells | 28,000 planned in the limits, 42,000 allowed in synthesis | 41,644 logic cells, 8,914 flops (`signoff run --only size` on the synthesized netlist of 791437b: passes); R38 read 42,063 and failed | 791437b (R38 at 684618d) |
| Band starting utilization | 52% | 52.4% after global placement, 62.6% routed (layout check) | R30 (R29 the same) |
| Top utilization | .. | 15.1% of 6,406,585 um2 after global placement, 17.6% final | R32 (R30 the same) |
| Outline | 1.4:1 | 4784.16 x 3417.12 um (1.400), layout check on the final top | R35 (R32 the same) |
| Channels between bands | at most 40 um | 40.00 um; soft blockages keep most logic out (119 and 1 cells in the final top) | R35 (R32 the same) |
| Keep-out (northeast, 598.08 um square) | no cells, no routing below TopMetal2 | 0 cells and 0 shapes below TopMetal2 in the final top; pin sides as planned | R35 (R32 the same) |
| Scan chains | one domain each, at most 500 flops | band 16 chains, longest 430, all flushed on the final netlist; top 84 chains with the bands' stand-ins, longest 487, all flushed on the final netlist | band and top R42 (release 1.0: band R32, top R35, longest 481) |
| Four-state reset | no control output unknown after reset | band: 7 of 7 known on the final netlist (R42); top: 5 of 5 known on the final netlist (R35, release 1.0; not yet read on R42) | band R42; top R35 |
| Bench runs | pass at both levels | 12 of 12 pass on RTL, and on the band's synthesized and final netlists from four starts each | R18 |
| Mutants, band | 26 of 30 over all modules and 14 of 20 in control logic caught | 28 of 30 and 19 of 20: met (the band's and the band ECO's sign-off runs) | R41, 3207079 (release 1.0: 28 of 30, R32) |
| Mutants, top | as above | 28 of 30 and 18 of 20: met (2 others proved equivalent) | R42 sign-off run, c9201d7 (release 1.0: R35 the same) |
| Coverage, lines and branches | 90% at both levels | band 98.7% and 98.8%, top 98.8% and 98.1%; no exclusion | CI, 5762e60 |
| CI (`bash .ci/run`) | passes, about 20 minutes | 11 of 11 steps pass in 50.1 minutes on seven cores (8 to 14, NUM_CORES=7) beside the band's layout run of R43 on cores 0 to 14, from a clean clone with an empty HOME: over the aim | e97a38d (later commits change documents, run records and the antenna report's number format) |

The plan estimated 15,000 cells a band and 14,000 for the top. The first
synthesis gave about three times that, and the band and die are sized from
the synthesized netlist by the plan's rules (Malinau-CHM Specification,
Section 6.1), without ABC's buffers, which placement removes. The design
review record (`doc/design_review.rst`) lists this as finding B7.

A second review of the architecture found six cases (S1 to S6 in the design
review record). Five were faults of the design and are fixed, and the sixth
was already refused by the design. Each has its own run or check.

## Open items

- SHAPE rests on conditions that the loop does not check (Tracking
  Engine Specification, Section 2.4, design review findings F1 to F9):
  sharp transitions at the sampling (a front end rising over 0.2 chip
  moves the lock 0.031 chip ahead), echoes in antiphase no stronger than
  about b -0.65 for BOC (beyond, up to 0.96 of the bias is kept), a start
  within 0.98 chip behind and, with w_s 1536, 0.5 chip ahead, every
  channel's w_s inside the range, the BOC code within 1/64 cycle of its
  subcarrier at low signal, loop jitter well below 1/64 chip, and code
  rates that are not simple fractions of the sample rate. These figures
  come from correlator models, not from the bench, and none of them has
  a run in `test=lock`.
- The BOC echo at 0.878 cycle reads 0.0088 chip more with SHAPE than
  without in the `lock` run (seed 0), against the check's allowance of
  0.01; over seeds 0 to 6 the long-echo cases read 0.004 chip more on
  average. A BOC channel must be tracked with DOUBLE set (finding D2).
- The half-cycle check trusts the code loop to within a quarter chip. The
  code taps are not corrected for echoes with DOUBLE set, and an echo of
  half amplitude beyond a tap offset of half a chip pulls them by a quarter
  chip, where the check can step the subcarrier to the wrong half. No run
  covers that case, and the specification gives no limit for it.
- Nothing reports a half-cycle step to software. The carrier phase of the
  epoch words then moves by half a cycle, which for a channel without
  PILOT cannot be told from a cycle slip.
- The APB crossing recovers from a reset of either domain by counting
  cycles of both clocks, which holds for an `apb_clk` period of 7 to 79 ns
  with `core_clk` at 8.5 ns (Integration Notes, Section 7). The
  asynchronous clears that it replaced had no such limit.
- The band input rule (`eco/band_inputs.tcl`) runs only in the ECO's
  repair rounds. The signed-off top leaves band input pins at up to
  1.95 ns of slew (run R35 with the kit's rules), which the band's scalar
  timing view does not follow; flat timing on that top passes
  (+0.043 ns), so the rule was not put into `route_last`, where it would
  change the signed-off top.
- The ECO's repair rounds estimate every net that the resizer touches
  from its Steiner tree; only the fifth round reads the SPEF again after
  each step. The first four rounds run as recorded, so that `make`
  repeats runs R35 and R37.
- `make signoff` from an empty build has not yet been run to its end.
  Release 1.0's top and top ECO databases come from stage databases that
  an empty build made at an earlier commit (run R36), with the later
  stages run again where their inputs changed by content; the band, the
  band ECO and the top through its detailed route repeated from empty
  byte for byte there. On the machine of run R43 the stages ran 1.8 to
  2.4 times slower than in R42, so a build from empty to the top's
  sign-off takes about seven hours there, and more with the ECO levels.
- The top with the pin diodes has no final layout (run R44). Its
  `route_fix` round gives each band or SRAM input that a repair left
  without its diode the diode beside it again, or a new one: 450 such
  pins after the first three rounds, of which 212 took back the diode
  beside them. The other 237 got new diodes where the old ones stand,
  legalization moved cells up to 265.0 um, and detailed routing had not
  converged when the session ended (1,008 violations after six
  iterations, against 1,513 before the diodes were given back). 200 of the 237 are SRAM inputs tied
  off by a `tielo` or `tiehi` cell on a net of their own, 144 of them
  within 30 um of the tie cell; no rule yet spares them a diode. The top
  ECO's repair rounds (`eco/fix.tcl`) still add a new diode for every
  such pin. Until a final top is built, neither the top nor any ECO top
  has been signed off or read by the whole-GDS antenna check with the pin
  diodes.
- On R43's top after detailed routing two nets stand between 200 and
  220: one input of the top's `_51277_` (a nand2_1 at x 2621.3 um,
  y 1009.3 um, 210.7, most of it Metal3) and, inside every band, a gate of
  `u_correlator.word_b_q[38]` (200.0), which the band's GDS alone shows
  as its only item. The limit of 220 is the allowance of the check's deck
  copy; the technology LEF's limit is 200.
- The comment above the fallback legalization in `flow/tcl/route_eco.tcl`
  says that the top's full route allows legalizing every cell; the top's
  rounds now route incrementally, and such a legalization would route
  again only the nets of the cells that it moved. It is left as it is
  because the top's first three routed stages of run R44, kept in the
  build folder, read that file.
- The band's databases are R43's (e97a38d). `flow/tcl/route_eco.tcl`,
  which the band's `route_eco` stage reads, changed after them (cb794d7 to
  ab28019), so a build runs that stage again. The band has no hook of its
  own there and never took the top's full-route branch, so its round
  does the same steps in the same order; that was reasoned from the
  script, not run.
- The flow's extraction scales capacitance per corner as sign-off does
  (1.12 at slow, 0.88 at fast), but the resizer times every net that it
  changes by its Steiner estimate, which is not scaled. The routed rounds
  therefore size up drivers above 85% of their limits; the rounds before
  `route_last` do not apply that rule. The comments in
  `flow/tcl/drivers.tcl`, `flow/tcl/route_last.tcl` and `eco/fix.tcl`
  say that the flow's extraction is nominal, which is wrong (correction
  in the R34 record); they are left as they are because the signed-off
  databases' stages read those files.
- Repeated code: the ECO's repair round (`eco/fix.tcl`) repeats the
  route-and-check tail of `route_fix.tcl`, `route_eco.tcl`,
  `eco/route.tcl` and `eco/mend.tcl`, and `flow/tcl/sram_inputs.tcl`
  repeats the pin placement of `sram_outputs.tcl`; `route_fix.tcl` looks
  up the clock's reference register twice. Moving them into shared
  procedures changes the inputs of every routed stage of the top, which
  then runs again; that is left for the next empty build.
  The tree stage's far-load split (`flow/tcl/cts.tcl`) repeats the buffer
  insertion of its wide-driver split, and `rtl/chm_toggle_sync.sv` is
  `rtl/chm_sync.sv` with a third stage; sharing them would rebuild both
  levels from synthesis or from the tree.
- The flow's own final report (`final.rpt`) and the first routed rounds
  (`route_eco`) read the SDC before the SPEF, so they count the port
  budgets from registers chosen on unextracted timing: R33b's final
  report reads setup -0.646 ns where sign-off reads -0.054 ns (R32:
  -0.531 ns and +0.046 ns). The `route_fix` rounds and the ECO's timing
  and repair steps read them in the right order. Changing the other two
  scripts reruns every routed stage of both levels.
- The routed repair estimates the nets of its new and resized cells from
  their Steiner trees (the placement source set after the SPEF is read),
  not from global routes as planned: with the routed source and global
  routes in memory, `insert_buffer` stopped on SIGFPE and `repair_design`
  on RSZ-0074 (run R24).
- The top runs the kit's main DRC rules only (`[decks] extra_rules = false`),
  since the deck's time grows with the die (16.3 mm2, eight times the band,
  whose check with both rule sets took 33 minutes). The band runs both.
- Mutant survivors, band: the replica's returned code state without its
  reset, which every pass loads whole at the start of its cycle 67 and
  which only that pass's drain reads, from the end of that cycle to the
  write-back in the next window (Band Engine Specification, Section 3.2),
  so the value that it keeps through a core reset or holds from time zero
  is overwritten before any read; the holding-set clock gate's
  clock inverted, which loads the same sums half a cycle early within the
  cycle of Section 3.2 and shows only in timing; and the second LFSR
  stepping in memory-code mode, whose state no port can read (Band
  Control Space, Section 1) and which is used only in LFSR mode
  and reloaded by the commit that changes the mode (Engine Datapath
  Specification, Section 1.2). Top: one observables buffer's clock gate
  (it loads the same data half a cycle early), an arbiter's last-winner
  bit, which changes grant order and hence only latencies that the
  asynchronous APB crossing and the band's read latency hide at the ports,
  and the tracking engine's torn-dump flag, which the timing of Tracking
  Engine Specification Section 5.3 makes unreachable from the ports. The
  band's response data while no response is valid, which no requester
  takes (Malinau-CHM Interface Specification, Section 6.1), was set aside
  by the mutants check in earlier runs and is a survivor of the control
  draw in R32 (survivor 103, 18 of 20 caught). None of these survivors
  has a killing test yet. Two more survivors of the band's own draw in
  R38, the sample-live flag without the reset of its second stage
  (survivor 7) and the sequencer's `active_q` without its reset (survivor
  1), are caught by the resets run since 7f6946f. The first raises a
  restart in every band when `smp_rst_n` is asserted in the first cycle
  after a core reset's release, and the second keeps a round running
  through a core reset, so the first round after it ends 54 cycles late.
  The band ECO's sign-off run in R38 caught both (`test=resets`).
- The core resets with one band's pointer resolving a word late or early,
  a channel that tracks 2^15 blocks past its start block, and sample and
  APB resets asserted just before a `core_clk` edge can only be forced
  inside the design, so they run as their own checks (`make bench-skew`,
  `make bench-wrap`, `make bench-smp-reset` and `make bench-apb-reset`),
  not in the sign-off bench.
- Reassigning a channel relies on software holding its loop until the
  round over block b + 2, for start block b (Tracking Engine
  Specification, Section 5.5).
  With all 63 other channels pending ahead of the held dump, the margin
  there is 334 cycles for slot 15 with back-to-back rounds and 1,072 with
  rounds one block apart: 2,483 and 3,221 cycles from the previous
  signal's last dump to the earliest release against 2,149 cycles for the
  engine to handle that dump. The handling figure is measured with every
  channel dumping in every block, not bounded, because the slowest single
  update would give 4,350 cycles. The reassign run releases its holds in
  the first status read that shows round b + 2 and fails if a release follows the
  previous signal's last dump record by less than 2,149 cycles, or such a
  record arrives after it. Its releases come 5,370 and 21,807 cycles after
  those records, so the worst case rests on the derivation and the
  measured rate, not on that run.

## Using the repository

The project needs the tools installed on this kind of machine: the
installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,mutants,coverage` at both levels, the four forced bench
runs (`make bench-skew`, `bench-wrap`, `bench-smp-reset` and
`bench-apb-reset`), the band through global placement (which
stops on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro or an unconnected supply), the floorplan and scan target
check, and `signoff run --early` at both levels. It prints `N passed, N
failed` last.

| Target | What it builds |
|---|---|
| `make chm_band-place` | band synthesis, floorplan, scan, power grid, global and detailed placement |
| `make chm_band-route` | the band's clock trees, global and detailed route, routed repair (`route_eco`), fill, GDS and extraction (`build/chm_band/final.odb`, `final.gds`) |
| `make chm_band-place_views` | early band views from `BAND_VIEW_STAGE` (global placement), one session a corner, which CI's early check of the top reads (`TOP_BAND_VIEWS=place`) |
| `make chm_band-views` | the routed band's hand-off views in `build/chm_band/views`: LEF, Liberty and SPEF for each corner, netlist, SDC, and the insertion delay for each corner |
| `make chm_top-place` | the top through placement, with the routed band's views (abstract and Liberty) as its macro |
| `make chm_top-route` | the top's tree, route, routed repair in three rounds (`route_eco`, `route_mend` on the final routes, and `route_ports` in the shift mode for the reset and scan port paths), three rounds of the scripted ECO on the extracted routes (`route_fix`, `route_fix2` and `route_last`: port registers onto nearby leaves, port hold for flat timing, removal from the reset ports in the test modes, slew, setup and hold repair, only the changed nets routed again; `route_last` also buffers each SRAM output above 85% of its load limit beside its pin, moves setup-critical loads up their hold-buffer chains and sizes up drivers above 85% of their capacitance or slew limit), fill and GDS with the band's GDS merged |
| `make signoff-chm_band`, `make signoff-chm_top` | the full `signoff run` of a level, its verdict last in `build/signoff/LEVEL.log` |
| `make signoff-chm_band_eco`, `make signoff-chm_top_eco` | a level's kit-update ECO on its signed-off database, then the ECO configuration's `signoff run` with `--record`, its verdict last in `build/signoff/LEVEL_eco.log` |
| `make signoff` | every level from a clean checkout to GDS, the ECO levels included, the four sign-off runs and the own checks on the final databases (flat timing across the ECO levels too); it fails unless every run ends in SIGNOFF PASS |
| `make check-floorplan` | the floorplan and scan target check at both levels |
| `make early` | `signoff run --early` at both levels |
| `make bench` | the bench at both levels through `signoff` |
| `make own-checks` | scan flush, four-state reset, flat timing, layout targets, clock budgets, the late-pointer reset, count-move, sample-reset and APB-reset runs, the time base equivalence and the antenna rules on the top's whole GDS (`doc/checks.rst`); `CHECK_STAGE=final` reads the routed databases |
| `make antenna-strict-chm_top`, `make antenna-strict-chm_top_eco` | the kit's antenna rules on the whole final GDS of the top or the ECO top, a diode counted only from the metal that joins it, after the probe layout that the check must fail (`make antenna-strict-probe`); report in `build/antenna_strict/LEVEL/antenna.rpt`; over half an hour |
| `make handoff` | the hand-off views of both routed levels in `build/handoff/LEVEL` (GDS, netlist, SPEF of each corner, SDC of each mode, and the band's LEF and Liberty of each corner); `HANDOFF_BUILD` names another build folder (`doc/integration.rst`) |
| `make kit-update`, `make check-kit` | the kit update written to a copy of the kit's views in `build/eco/kit`, and its check against the installed kit (`doc/eco.rst`) |
| `make chm_band-eco` | the kit update ECO on the signed-off band (`ECO_SOURCE`, by default `build/chm_band`): swaps, repair, route of the changed nets, one repair round on its routes (`fix.odb`, `eco/fix.tcl`), GDS and views in `build/chm_band_eco`, then the two checks below (`doc/eco.rst`) |
| `make chm_top-eco` | the same on the signed-off top (`ECO_TOP_SOURCE`) with the ECO band's views as its macro, in `build/chm_top_eco`, with five repair rounds on its routes (`fix.odb` to `fix5.odb`, `eco/fix.tcl`) before the mend |
| `make banned-cells`, `make check-frozen-chm_band`, `make check-frozen-chm_top` | no banned cell in a level's database (`DB`), and SRAMs, bands, outline and pins of an ECO database as signed off |
| `make handoff-eco` | the hand-off views of both ECO databases in `build/handoff_eco/LEVEL` |
| `make flat-timing-eco` | flat timing across the ECO levels' sign-off outputs with the updated kit's Liberty, reports in `build/flat_timing_eco` |

Each stage keeps its database in `build/LEVEL/STAGE.odb` and reruns only when
the content of its inputs changes, its thread count included. The thread
counts are pinned in `flow/stages.mk` (every band stage on eight threads,
every top stage on fourteen, the band's ECO on four and the top's on
fourteen), so that `make` repeats a recorded run. The top waits for the
routed band, so the two levels never run side by side.
Runs up to R23 used other counts, which their records give.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | self-checking testbench and bit-exact reference model |
| `doc/` | specification, interface, design review record, integration notes |
| `flow/` | synthesis settings, stage scripts, constraints by mode |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `scripts/` | the project's own checks, layout picture |
| `runs/` | run table and run records |
| `designs/` | design descriptions for sign-off |
