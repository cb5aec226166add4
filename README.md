<!-- ------------------------------------------------------------------------
  README.md : rx_steer implementation repository
------------------------------------------------------------------------- -->

# rx_steer

rx_steer is the receive steering block of a CXL memory-expander controller in
ASAP7. It takes 256-byte flits from the link controller on a 1,024-bit stream
at 1.0 GHz, sends CXL.io flits through a 64-flit io buffer to the PCIe
transaction layer, and unpacks cache/mem flits into request headers and
64-byte chunks that are steered to four bank partitions and drained on the
1.35 GHz core clock to four DRAM channel ports. Order between the io path and
the banks is kept by counts of ordering-marked messages, and freed entries
return to the link controller as credits. The top level `rx_steer` holds the
flit input, unpacker, steering, io path, credit return and AXI4-Lite register
block. The partition `rx_bank` is hardened once and placed four times.

![Routed top level of the head layout (run record 20), from its GDS with the banks merged in, metal layers M1 to M7: the notch (upper left, empty), the hub with the io buffer's register files, the column, and the four banks in two rows with their register-file columns; the upper row's channel routes cross the lower banks on M7](doc/images/rx_steer_routed.png)

## Head run

The head layout is that of commit `a3d49b6` (run record 20, run 3), which
the head commit builds; later commits change documents, records, the
pending list, one comment of `flow/channel_routes.tcl`, the own check
`make ir-banks`, the GDS merge, which since `25b5e22` writes no dates
into the GDS, and the bench: the case `order_channel` and the check `make
bench-known-mutants` (run record 22), which change no RTL or layout. The top's stages up to fill are those of the layout of
`2a92569` (run record 19), whose inputs they share; its ECO stage ran at
`a3d49b6`, at 8 threads. The bank's layout is that of run record 19.

The head run is run record 21: at `25b5e22` both GDS files were written
again from that layout (the same layout, without dates), then `signoff run`
of the bank (5 cores) and of the top (12 cores), which now reads the bank's
run on the GDS it merges and counts each bank at that run's power; then,
at `48bb795`, `make ir-terminals` and `make ir-banks`. The project's other own scripts
read the layout's DEF, databases and netlists, which did not change; their
figures are from run record 20 on the same layout.

Against the layout of `2a92569`, the ECO stage of the top now:

- puts the other loads of each channel input's port buffer (the io path's
  registered copy of the channel readies) behind a tap buffer beside it,
  so that the net the flow holds untouched up to an upper bank's channel
  repeater keeps no far load;
- routes again the channel routes that global routing had sent round (the
  worst had been 429 um for a 177 um box);
- buffers a register output with many loads that starts a setup miss
  deeper than 80 ps;
- makes three rounds, so that each round's repairs are judged on their
  routed wires.

These steps are part of the flow and run on any layout; no ECO script or
metal patch specific to one layout is in the flow. The trial on the routed
top of `2a92569` that led to the channel routes step is kept, outside the
build and CI, as `runs/trials/20_channel_reroute_trial.tcl`; it runs on
the layout of that commit.

**The design is not signed off.** Verdicts of the head run:

| Level | Verdict | Passed | Not passed, with the figure |
|---|---|---|---|
| `rx_bank` | SIGNOFF OPEN | 26 checks | IR drop VDD 1.047%, VSS 1.007% (limit 1%, four attempts, run records 16 and 17); die area 20,336 um2 against the goal of 18,650 |
| `rx_steer` | SIGNOFF OPEN | 24 checks | setup at SS in func -62.7 ps (83 ends) and output setup -36.7 ps at SS (5 scan outputs in func), both met at TT and FF; IR drop 5.62% on both rails at the four banks, where the sign-off feeds each bank's current in at one point (a `tool:` row; every other terminal at most 1.21% VDD, 1.13% VSS; `make ir-banks` stands in: banks' pins 1.454% VDD, 1.311% VSS); levels (the bank is OPEN); die area 178,040 um2 against 163,600; the RTL check stopped with the same error in the sign-off's own reading of the RTL (a `tool:` row, the project's equivalence stands in) |

Own scripts on the head layout (run record 20, except the two IR checks
of run record 21): the reset-domain check, scan shift through
all 21 chains, the four-state reset simulation (RTL and netlist), the reset
phase simulation (8 seeds, 135 resets each), latencies (6 link cycles in
every bank, credit return 5 to 7 link cycles), layout metrics, the hand-off views
check of both levels, the clock report, `make ir-terminals` (the top's own
terminals in the sign-off's drop files) and `make ir-banks` (the top's drop
down to the banks' pins) pass. Flat timing fails on
setup only: func SS -86.8 ps (401 ends, the broadcast's chunk words on
clk_link first), against -114.3 ps on the layout of `2a92569` and
-105.7 ps in the release run; hold is met (FF +3.9 ps). The top's routed
netlist is proved equal to the RTL (`make top-eq-final`), and the final
checks of both levels pass.

## Release 1.0

Release 1.0 is commit `87cdd30` (tag `v1.0` where tags are kept).
`make signoff` ran in a clean clone of it (run record 17): both levels from
the committed files to GDS at 8 threads, the sign-off command on each level
at 8 cores, and the project's own scripts. CI passed on that commit.

**The design is not signed off.** Verdicts of the release run:

| Level | Verdict | Passed | Not passed, with the figure |
|---|---|---|---|
| `rx_bank` | SIGNOFF OPEN | 27 checks | IR drop VDD 1.049%, VSS 1.009% (limit 1%, four attempts, run records 16 and 17); die area 20,336 um2 against the goal of 18,650 |
| `rx_steer` | SIGNOFF FAIL | 21 checks | setup at SS in func -146.7 ps (76 ends, the banks' error returns into the register block) and output setup -42.1 ps (21 upper-row channel outputs); IR drop 5.85% (share 2%); levels (the bank is OPEN); die area 178,040 um2 against 163,600; the RTL check stopped with an error in the sign-off's own reading of the RTL (a `tool:` row, the project's equivalence stands in); crossings, electrical and routing failed only on entries of this repository that the release layout no longer needs (mended in `0fd08ec` and later commits, and the crossings then pass on the release layout); the record table held the previous floorplan's figures |

Own scripts of the release run: scan shift through all 21 chains, the
four-state reset simulation (RTL and netlist), latencies (6 link cycles in
every bank, credit return 5 to 7) and layout metrics pass; flat timing
fails (setup func SS -105.7 ps, hold FF -27.4 ps).

The bank (57.9% starting utilization, 129.168 x 157.440 um) meets setup
and hold at every corner in both modes (+14.8 ps, +8.9 ps). The top routes
with no router violation (885, 428, 721 and 0 in four router calls in the
release run) and passes DRC, LVS, clocks, power and constraints; its
timing, IR drop and die area are open. Run record 17 has every figure.

## Targets and measured results

Each figure names the run that made it. "Head run" is the run of section
Head run (run record 21, on the layout of `a3d49b6` of run record 20): the
full `signoff run` of each level and the project's IR checks; the other own
scripts are from run record 20 on the same layout. "Release run" is
`make signoff` in a clean clone of `87cdd30` (run record 17). Run records
are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2.0 link cycles per flit | 2.000 on the workload and on 1,000 pairs of an io flit and a flit of four headers with every message marked, no credit stall | testbench `test=workload` and `then=marked_pairs`, bank and top bench checks, head run |
| Testbench | every run passes | 12 of 12 runs (16 and 17 bench items) at each level, with six cases chained into them; `make bench-phases` (10 phases) and `make bench-crossing` (48 runs on a synchronizer model) pass; `make bench-known-mutants` catches the listed RTL change (1 of 1) | sign-off bench check at `aca97d8`, run record 22; run record 19 |
| Coverage | 90% of lines and branches | bank 99.2% and 99.4%, top 99.4% and 98.4% | run record 22 (the head run gave the same) |
| Mutants, bank | 26 of 30 and 14 of 20 | 27 of 30 and 18 of 20 caught, one more mutant proved equivalent by the check; the survivors are listed with their reasons in `tb/README.rst` (section 8) | run record 22 (the head run gave the same) |
| Mutants, top | 26 of 30 and 14 of 20 | 27 of 30 and 20 of 20 caught; survivors listed as above | run record 22 (the head run gave the same) |
| Reset domains | a register kept through a reset takes nothing from one the reset clears part-way through a cycle | 0 faults at both levels (one allowed entry at the top); the phase simulation passes 8 seeds of 135 resets | `make rdc-check`, `make reset-phase-sim`, head run |
| Cells, bank | about 55,000 | 34,231 synthesized, 47,731 routed | head run |
| Cells, all levels | about 258,000 | 264,289 routed (4 x bank + top) | layout metrics, head run |
| SRAM macros | 22 a bank, 17 top, 105 in all | 22, 17, 105 | head run |
| SLVT share | at most 35% a level | bank 21.1%, top 16.3% | layout metrics, head run |
| Bank starting utilization | 63% | 57.9% of the synthesized area (129.168 x 157.440 um, 20,336 um2 against a goal of 18,650); 63% did not route in three floorplans (run record 12) | head run |
| Die area, top | bounding box at most 163,600 um2 | 178,040 um2 (516.780 x 344.520 um) | head run |
| Utilization | | bank 68.4%, top 68.4% of its core less the notch (macros included), outline 48.4% | layout metrics, head run |
| Outline | L, 1.5:1 box, notch 40% x 50% | 516.780 x 344.520 um, notch 206.712 x 172.260 um at the upper left; bank 129.168 x 157.440 um | head run |
| Setup, bank | met at SS in every mode | +10.6 ps func, +47.3 ps shift (SS); +5.9 ps in the flow report | head run |
| Hold, bank | met | +6.7 ps (FF, both modes); +9.2 ps in the flow report | head run |
| Setup, top | met at SS in every mode | func -62.7 ps at SS (83 ends, worst the io path's parity check from a register file), output setup -36.7 ps at SS (5 scan outputs in func; the channel outputs meet setup); met at TT and FF; shift +540.9 ps; -217.3 ps in the flow report, which also bounds the test controls | head run |
| Hold, top | met | +2.3 ps (FF); +5.8 ps in the flow report | head run |
| Slew, top | at most 0.32 ns | no pin over its limit in any mode or corner (the electrical check run alone with its stale pending row removed: 13 of 13); `scan_mux_498/A1` now 0.256 ns at SS | head run |
| Flat timing | both levels, every mode | setup func SS -86.8 ps (401 ends, the broadcast's chunk words on clk_link first); hold met (FF +3.9 ps, SS +19.7 ps); shift setup +364.5 ps | `make flat-timing`, head run |
| Routing | no router violation | bank 0; top 0 (1,288, 53, then 0 on the global route of run record 19, then 0 in the channel routes step and in each of the ECO's three rounds); routing check passes at both levels | head run |
| DRC, LVS | clean | both levels pass (LVS traces metal to the cells' pins; ASAP7 has no LVS deck) | head run |
| Flit-to-bank latency | at most 6 link cycles, equal for all banks | 6 in every bank | `make latency-sim`, head run |
| Credit return | at most 9 link cycles | 5 (io) to 7 (banks) | same |
| Port skew | within the clocks' limits | bank 20.2 ps; top clk_core 16.1 ps, clk_link 21.7 ps, clk_axi 6.8 ps (SS) | layout metrics and bank sign-off, head run |
| Clock insertion | targets of the budget notes: clk_link 340 ps, clk_core and clk_axi 440 ps at the top | top port registers at SS: clk_link 337.4 ps, clk_core 405.6 ps, clk_axi 430.5 ps (means); bank clk_link 157.2 ps, clk_core 199.2 ps | layout metrics, head run |
| Static IR drop | 1% bank, 2% top | bank VDD 1.047%, VSS 1.007% (at a register file); top, each bank at its own run's power: the sign-off reads 5.62% on both rails at the banks, where it feeds each bank's current in at one point at the bank's centre (a `tool:` row), and at most 1.209% (VDD) and 1.130% (VSS) at the top's own terminals (`make ir-terminals`); `make ir-banks`, with each bank's current along its M6 supply straps: banks' pins VDD 1.454%, VSS 1.311%, the top's own cells VDD 1.382%, VSS 1.237% | head run; `make ir-terminals` and `make ir-banks` |
| Power | | bank 190.2 mW; top 939.85 mW with each bank counted at its own run's 190.2 mW (TT, workload) | head run |
| Equivalence | last netlist equal to the RTL | bank and top final netlists proved equal | equiv check of both levels and `make top-eq-final`, head run |
| Scan chains | every chain shifts | 21 chains at the top (the banks' 16 shifted whole through it, 57,386 flops compared after 3,948 shift cycles) and 4 in the bank | `make scan-sim`, head run |
| Reset, four states | no control output unknown | 0 misses, RTL and final netlist, each domain's reset alone too | `make reset-sim`, head run |
| Hand-off views | each view checked | both levels passed all six parts of `make views-check`; `make clock-report` passes | head run |

## RTL freeze

The RTL is frozen at commit `fba75ae` (resets that assert at a clock edge
except at the port registers, the injection and register crossings, the
two-cycle ordering hand-over, the io read side's release judged for both
flit pairs in parallel, and the register stage of the banks' error counts).
A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Status

Figures in this section come from the head run (section Head run, run
record 21, on the layout of run record 20) unless a commit or run record
is named.

Closed:

- Specification in `doc/`: the datasheet, the interface (ports, flit format,
  word layouts, resets, registers), the review table and the budget notes,
  which describe the RTL and the layout of the head run.
- Two protocol models (`make model`, outside CI), whose findings are rows P1
  to P4 of the review table; P4 is fixed in the RTL.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs written from the specification with a transaction-level reference
  model. Mutants and coverage run in CI and in the head run.
- Resets of one domain alone: no register kept through a reset takes data,
  a load enable or a gate enable from one that the reset clears part-way
  through a cycle. The structural check (`make rdc-check`) lists 645 faults
  in the bank and 2,747 at the top of `643e641` and none now, and the reset
  phase simulation of synthesized netlists (`make reset-phase-sim`) fails
  on `643e641` in all three cases and passes now (run record 19).
- Error injection: each request's fields are held across their crossing,
  and each bank keeps one waiting request for headers and one for chunks,
  the io path one; an AXI reset drops a request that the link side has not
  taken. The first read of ERR_MALFORMED after an AXI reset returns the
  count, a read during a link reset returns the count or 0, and the link
  side takes CTRL.INTERLEAVE only as its old or its new value. Each has a
  bench case or own target that fails on `643e641` (run record 19).
- The rate with every message marked: 2.000 link cycles a flit with no
  credit stall (2.506 with 1,011 stall cycles on `643e641`).
- The io path's lead stop is exercised against a held head of every
  channel (`order_channel`): a change that returned row 1's head snapshots
  for row 0 as well passed every run before and now fails the drain; `make
  bench-known-mutants` keeps that change as a listed row (run record 22).
- Both levels from synthesis to GDS with no router violation, an ECO stage
  on the routed database, fill and the top's GDS with the banks merged;
  DRC, LVS, clocks, crossings, power, constraints, exceptions and the
  routing check pass at both levels.
- The bank meets setup and hold at every corner in both modes, and the top
  meets hold in both; flat timing meets hold.
- The banks' error returns into the register block, the worst top paths of
  the release (-146.7 ps), pass behind their register stage.
- The upper row's channel outputs meet setup at every corner: the ECO
  stage routes again the channel routes that global routing sent round
  (run record 20). The channel ready inputs' other loads hang behind a tap
  buffer beside the port buffer, and no pin of the top is over its slew
  limit (run record 20).
- Own scripts: the reset-domain check, equivalence of the final netlists,
  scan shift through every chain, four-state reset simulation, the reset
  phase simulation, latencies on the routed netlists, layout metrics, the
  hand-off views check and the clock report pass on the head layout; flat
  timing runs and fails on setup (below). Each fails on a bad input.
- Hand-off: views of both levels pass `make views-check` on the head
  layout; the pin-order tables are from the layout of run record 19, whose
  pins the head layout keeps, and the integration notes
  (`doc/integration.rst`) describe it.
- Review rows RV1 to RV3 (`doc/design_review.rst`).
- Release 1.0 marked below, with its own `make signoff` run.

Open, each in `signoff/pending` with its figure:

- The top's setup: func -62.7 ps at SS (83 ends; the io path's parity
  check from a register file, the io head snapshot into `u_bank1`, the
  broadcast's chunk words on clk_link, `ch3_ready` into its bank) and
  output -36.7 ps at SS (5 scan outputs in func, from the banks' last chain
  flops across the die to the west edge); both are met at TT and FF; flat timing setup -86.8 ps.
- IR drop of the bank: 1.047% (four attempts; a fourth with wider M5
  straps passed the drop at 0.867% but missed setup by 8.7 ps, run record
  17).
- IR drop of the top (pending row `rx_steer:ir`, a `tool:` row). With each
  bank at its own run's 190.2 mW, the sign-off reads 5.62% at the four
  banks: it feeds each bank's current in at one point at the bank's
  centre, from where it runs along the middle of the bank's M6 straps to
  the top's nearest vias, while the bank draws it along the whole of each
  strap. Every other terminal of the top reads at most 1.209% (VDD) and
  1.130% (VSS). The sign-off therefore does not measure the top's drop down
  to the banks' pins. `make ir-banks` stands in: the same top grid with
  each bank's current at points along its supply straps, where its cells
  stand, reads the banks' pins at most 1.454% (VDD) and 1.311% (VSS) and
  the top's own cells 1.382% and 1.237%, against the top's 2%. Its
  analysis is the place-and-route tool's, not the sign-off's, and reads the
  top's own cells up to 0.17% higher than the sign-off (run record 21).
  Tried again on the layout of a clean-clone CI run, the sign-off read the
  same 5.62% at the banks (run record 22).
- The bank's starting utilization (57.9% against 63%) and both die-area
  goals (bank 20,336 against 18,650 um2; top 178,040 against 163,600 um2).
- The top's levels check, which needs the bank's own SIGNOFF PASS.
- The sign-off's RTL check of the top stops with an error in its own
  reading of the RTL (pending row `rx_steer:rtl`, a `tool:` row, run again
  on the head layout and in run record 22 with the same error); its first reading maps no cell
  to three arrays of the io path that are loaded word by word under gated
  clocks. The project's equivalence of the top's final netlist with the
  RTL (`make top-eq-final`, proved on the head layout) stands in.
- The bench catches no mutant of eight that survive at the two levels; each
  is listed in `tb/README.rst` with the reason read from the RTL, and none
  was proved equivalent.

## Using the repository

The tools and which one runs each step are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool, and only its verdict SIGNOFF
PASS counts as signed off.

The test command, which CI runs, is:

    tests/ci.sh

It runs the lock comparison, the testbench through the sign-off command at
both levels, the mutation and coverage checks, the bench's extra runs
(`make bench-phases`, `make bench-crossing`, `make bench-known-mutants` and
that check on a bad input), the flow of both levels at
full size through detailed routing and the ECO stage to GDS, the floorplan
check (and that check on a bad input), the routed-layout checks of both
levels (and on bad inputs), equivalence of the final netlists (and of a
changed netlist), the top's two IR checks on bad inputs, and the sign-off
command's early check of each level. It ends with a line `ci: N passed, N
failed`.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on the bank and then on the top, and then the project's
own scripts (`rdc-check`, `scan-sim`, `reset-sim`, `reset-phase-sim`,
`latency-sim`, `flat-timing`, `layout-metrics`, `ir-terminals`,
`ir-banks`). It runs outside CI.

Other targets: `make bank-gds`, `make top-gds`, `make bank-views`,
`make final-check-rx_bank`, `make final-check-rx_steer`, `make bank-eq-final`,
`make top-eq-final`, `make pictures` and `make model`. `python3
model/gen_cases.py` regenerates the testbench cases in `tests/cases/`.

Build results go to `build/`, which may be a link to a cache folder.
