# Malinau-CHM

Malinau-CHM is the tracking channel matrix of a space GNSS receiver. It takes
four bands of 3-bit I/Q samples on its west edge, tracks 64 channels (16 a
band, time-multiplexed on one engine a band) with double-estimator correlation
and shaped multipath taps, closes the carrier, code and subcarrier loops in
hardware, and streams observables south on AXI4-Stream. Software configures it
over APB3. It is built on IHP SG13G2 at 117.6 MHz in two levels: the band
partition `chm_band`, hardened once and placed four times, and the top
`chm_top`, with 17 SRAMs in all.

![chm_top placed: four bands about the spine, code store at mid-height, keep-out at the northeast corner](doc/images/chm_top_placed.png)

The band alone, placed, is in `doc/images/chm_band_placed.png`.

## Status

The design is **not signed off**. Both levels are synthesized at full size and
placed on their designed floorplans with scan chains stitched, and both meet
setup at placement with margin. The band's stages from the clock tree to GDS
exist and have been run once, from an earlier placement (R15); the top's have
not, and no full sign-off run has been made. The bench passes all twelve runs at both levels, and
both levels pass their mutant check.

The table below gives each target against its measured result, with the run
and commit that made it. Run records are in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed, slow 1.08 V 125 C, 5% OCV, 255 ps | WNS no worse than -0.43 ns at placement | band +0.821 ns (TNS 0): met | R13, a8fcf77 |
| | | top +0.109 ns (TNS 0): met | R14, a8fcf77 |
| Hold, fast corner, ideal clocks | not negative | band +0.091 ns, top +0.169 ns | R13, R14 |
| Pass length | at most 68 cycles | 68 (`FIGURE pass_cycles 68`, workload run) | bench, a8fcf77 |
| Band logic cells, first synthesis | 30,000 planned in the limits, 45,000 allowed | 36,749 logic, 78,966 with buffers; 6,436 flops | R05, 64384ab |
| Band cells placed | | 46,169 (ABC's 43,781 buffers removed before placement); 6,478 flops | R13, a8fcf77 |
| Top own cells | 28,000 planned in the limits, 42,000 allowed | 37,071 logic, 47,454 with buffers in synthesis at 0c7ed6b; 47,882 placed; 7,531 flops | R06, R14 |
| Band starting utilization | 52% | 52.4% after global placement | R13, a8fcf77 |
| Outline | 1.4:1 | 4323.84 x 3088.26 um (1.400) | R14 |
| Channels between bands | at most 40 um | 40.00 um | R14 |
| Keep-out (northeast, 540.48 um square) | no cells, no routing below TopMetal2 | 0 cells, 0 wires below TopMetal2 | R14 |
| Scan chains | one domain each, at most 500 flops | band 16 chains, longest 427; top 20 chains, longest 411 | R13, R14 |
| Bench runs | pass at both levels, under 40 s | 12 of 12 pass, 22.8 s of simulation at the top, 21.4 s at the band | signoff bench, a8fcf77 |
| Mutants, band | 26 of 30 over all modules and 14 of 20 in control logic caught | 28 of 30 and 16 of 20: met | signoff mutants, a8fcf77 |
| Mutants, top | as above | 28 of 30 and 18 of 20: met | signoff mutants, a8fcf77 |
| Coverage, lines and branches | 90% at both levels | band 97.7% and 97.8%, top 98.2% and 97.3% (RTL not yet frozen) | signoff coverage, a8fcf77 |
| CI (`bash .ci/run`) | passes, about 20 minutes | 7 of 7 steps pass in 26 minutes on 12 threads, from a clean clone with an empty HOME | cbae75f |
| Band routed, slow and fast, extracted | setup and hold met | setup -2.588 ns, hold -0.088 ns at fast: missed; no overflow, 0 router markers, 0 antenna violations, GDS written | R15, from the R07 placement at 320a588 |
| Band, current placement, after the tree and global route | setup and hold met | after the tree +0.721 ns and +0.027 ns; after global route +0.052 ns and +0.026 ns, no overflow; detailed route not finished | R16, 908b336 |
| Band clock insertion delay | 1.0 ns at slow (Malinau-CHM Specification, Section 8) | core_clk 1.617 ns, smp_clk 1.078 ns at slow: missed; every SRAM clocked 0.468 to 0.537 ns early | R16 |
| IR drop, DRC, LVS, sign-off timing | per the limits | not run: no full sign-off run yet | .. |

The plan estimated 15,000 cells a band and 14,000 for the top. The first
synthesis gave about three times that, and the band and die are sized from
the synthesized netlist by the plan's rules (Malinau-CHM Specification,
Section 6.1), without ABC's buffers, which placement removes. The design
review record (`doc/design_review.rst`) lists this as finding B7.

A second review of the architecture found six cases (S1 to S6 in the design
review record). Five were faults of the design and are fixed: the code
generator now moves up to three chips a ring word, so codes slightly faster
than 0.5 chip per sample no longer slip; integrations count code chips, so
their boundaries follow the code; a rate update older than a channel's latest
commit is discarded and every enabled commit restarts the loop state; a record
read across the band's next dump is discarded and counted lost; and every band
aligns its block count to band 0's after a reset. The sixth, the staging
record while a commit is pending, was already refused by the design. Each has
its own run or check.

## Open items

- The band has been routed in full only from the R07 placement (R15), whose
  extracted timing misses by 2.588 ns, mostly on routes that detour about
  1.9 mm round the SRAM stack. From the current placement (R16) it meets
  setup and hold after the tree and global route, with no overflow; its
  detailed route had not finished at this commit. The clock insertion delay
  (1.617 ns) misses the specification's 1.0 ns. The routed views were not
  written, and the top has no stages after placement yet.
- No full `signoff run` exists at either level. IR drop, flat timing on
  extracted parasitics and the IR split between the levels stand in
  `signoff/pending` until then.
- Coverage meets 90% at both levels, but the RTL is not frozen: the clock-tree,
  routing and sign-off runs may still call for RTL changes.
- Mutant survivors, band: the replica's state reset, the holding-set clock
  gate's clock, the memory-code select of the second LFSR, the carrier's epoch
  latch condition, and two stale-commit terms. Top: one observables buffer's
  clock gate (it loads the same data half a cycle early), an arbiter's
  last-winner bit (grant order only), the band's response data while no
  response is valid, and the tracking engine's torn-dump flag, which the
  timing of Tracking Engine Specification Section 5.3 makes unreachable
  from the ports.
- The core reset with one band's pointer resolving late can only be forced
  inside the design, so it runs as its own check (`make bench-skew`), not in
  the sign-off bench.
- Reassigning a channel relies on software holding its loop until the round
  after the start block (Tracking Engine Specification, Section 5.5), with a
  margin of about 100 cycles between the last dump of the old signal and the
  engine's worst-case handling of a held dump.

## Using the repository

The project needs the tools installed on this kind of machine: the
installed `signoff` command (the project's sign-off), OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
KLayout and the IHP SG13G2 kit (`$PDK_ROOT`).

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,mutants` at both levels, the core reset run with one band's
pointer resolving late, the band through global placement (which stops on an
unconstrained endpoint, a constraint that matches nothing, an illegal macro or
an unconnected supply), the floorplan and scan target check, and `signoff run
--early` at both levels. It prints `N passed, N failed` last.

| Target | What it builds |
|---|---|
| `make chm_band-place` | band synthesis, floorplan, scan, power grid, global and detailed placement |
| `make chm_band-views` | the band's LEF and Liberty views, one session a corner |
| `make chm_top-place` | the top through placement, with the band as a macro |
| `make chm_band-route` | the band's clock trees, global and detailed route, fill and GDS (`build/chm_band/final.odb`, `final.gds`) |
| `make signoff-chm_band` | the full `signoff run` of the band |
| `make check-floorplan` | the floorplan and scan target check at both levels |
| `make early` | `signoff run --early` at both levels |
| `make bench` | the bench at both levels through `signoff` |
| `make own-checks` | scan flush, four-state reset, flat timing, layout targets and the late-pointer reset run (`doc/checks.rst`) |

Each stage keeps its database in `build/LEVEL/STAGE.odb` and reruns only when
the content of its inputs changes.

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
