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

![Routed top level of the release layout, from its GDS with the banks merged in, metal layers M1 to M7: the notch (upper left, empty), the hub with the io buffer's register files, the column, and the four banks in two rows with their register-file columns; the upper row's channel routes cross the lower banks on M7](doc/images/rx_steer_routed.png)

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

Each figure names the run that made it. "Release run" is `make signoff`
in a clean clone of `87cdd30` (run record 17): the flow of both levels, the
full `signoff run` of each and the project's own scripts. Other runs are
named by their commit; run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2.0 link cycles per flit | 2.000 | testbench `test=workload`, bank and top bench checks, release run (run record 17) |
| Testbench | every run passes | 12 of 12 runs (16 and 17 bench items) at each level | bench checks, release run (run record 17) |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 98.7% | release run (run record 17) |
| Mutants, bank | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 caught; one survivor, `test_mode` stuck at 0 in the reset bypass, is equivalent by reasoning and not proved (run record 16) | release run (run record 17) |
| Mutants, top | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | release run (run record 17) |
| Cells, bank | about 55,000 | 33,677 synthesized, 46,620 routed | release run (run record 17) |
| Cells, all levels | about 258,000 | 258,190 routed (4 x bank + top) | layout metrics, release run (run record 17) |
| SRAM macros | 22 a bank, 17 top, 105 in all | 22, 17, 105 | release run (run record 17) |
| SLVT share | at most 35% a level | bank 20.3%, top 18.0% | layout metrics, release run (run record 17) |
| Bank starting utilization | 63% | 57.9% of the synthesized area (129.168 x 157.440 um, 20,336 um2 against a goal of 18,650); 63% did not route in three floorplans (run record 12) | release run (run record 17) |
| Die area, top | bounding box at most 163,600 um2 | 178,040 um2 (516.780 x 344.520 um) | release run (run record 17) |
| Utilization | | bank 68.0%, top 68.2% of its core less the notch (macros included), outline 48.1% | layout metrics, release run (run record 17) |
| Outline | L, 1.5:1 box, notch 40% x 50% | 516.780 x 344.520 um, notch 206.712 x 172.260 um at the upper left; bank 129.168 x 157.440 um | release run (run record 17) |
| Setup, bank | met at SS in every mode | +14.8 ps func, +38.6 ps shift (SS); +2.7 ps in the flow report | release run (run record 17) |
| Hold, bank | met | +8.9 ps (FF, both modes); +8.9 ps in the flow report | release run (run record 17) |
| Setup, top | met at SS in every mode | func -146.7 ps (76 ends, the banks' error returns into the register block), output setup -42.1 ps (21 upper-row channel outputs); shift +442.0 ps; -186.0 ps in the flow report | release run (run record 17) |
| Hold, top | met | +2.8 ps (FF, both modes); +1.2 ps in the flow report | release run (run record 17) |
| Slew, top | at most 0.32 ns | 0 pins over, worst 0.310 ns at SS | release run (run record 17) |
| Flat timing | both levels, every mode | setup func SS -105.7 ps (209 ends), hold FF -27.4 ps (513 ends; -2.4 ps across a bank boundary); shift setup +319.9 ps | `make flat-timing`, release run (run record 17) |
| Routing | no router violation | bank 0 (228, then 0); top 0 (885, 428, 721, then 0; 832, then 0 with the router limit of `bcc5a9c`); routing check passes at both levels | release run (run record 17); head run (run record 18) |
| DRC, LVS | clean | both levels pass (LVS traces metal to the cells' pins; ASAP7 has no LVS deck) | release run (run record 17) |
| Flit-to-bank latency | at most 6 link cycles, equal for all banks | 6 in every bank | `make latency-sim`, release run (run record 17) |
| Credit return | at most 9 link cycles | 5 to 7 | same |
| Port skew | within the clocks' limits | bank 16.0 ps; top clk_core 16.5 ps, clk_link 15.6 ps, clk_axi 4.1 ps (SS) | release run (run record 17) |
| Clock insertion | targets of the budget notes: clk_link 340 ps, clk_core and clk_axi 440 ps at the top | top port registers at SS: clk_link 329.5 ps, clk_core 375.1 ps (546.3 ps on the previous floorplan), clk_axi 412.6 ps; bank clk_link 154.4 ps, clk_core 204.1 ps | `make clock-report` on the release layout (run record 17) |
| Static IR drop | 1% bank, 2% top | bank VDD 1.049%, VSS 1.009% (at a register file); top VDD 5.85%, VSS 5.84% at the four bank terminals, each carrying its bank's 197.9 mW at one point; the top's own terminals VDD 1.602%, VSS 1.234% | release run (run record 17); `make ir-terminals` on its voltage files (run record 18) |
| Power | | bank 197.9 mW, top 975.1 mW with the banks (TT, workload) | release run (run record 17) |
| Equivalence | last netlist equal to the RTL | bank and top final netlists proved equal | equiv check of both levels, release run (run record 17); `make top-eq-final` on the release layout (run record 17) |
| Scan chains | every chain shifts | 21 chains at the top (the banks' 16 shifted whole through it, 57,194 flops compared after 3,938 shift cycles) and 4 in the bank | `make scan-sim`, release run (run record 17) |
| Reset, four states | no control output unknown | 0 misses, RTL and final netlist, each domain's reset alone too | `make reset-sim`, release run (run record 17) |
| Hand-off views | each view checked | both levels pass all six parts of `make views-check` | release layout (run record 17) |

## RTL freeze

The RTL is frozen at commit `fe7fc02` (discard in link order, the bank's
channel output stage behind clock gates, the io gate enables from registered
state). A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Status

Figures in this section come from the release run of `87cdd30` unless a
commit or run record is named. After the release, `bcc5a9c` raised the
router's time limit from 900 to 3600 s, so that each call ends by the
router's own rule and not on the clock; CI of `1c3882a` had stopped the
top's route at 43 violations where the release run closed. The top's route
now closes in two calls (832, then 0) from the release's global route, and
its final flow report reads setup -185.8 ps, hold +1.1 ps (run record 18).
That layout is the one the head commit builds, and the own scripts and a
full sign-off run of the top were run on it (run record 18, "head run"
below). Other commits after the release add the top's own IR check and
change the pending list and documents.

The head run (`signoff run signoff/rx_steer.toml -j 8` at commit
`d62a1b3` on that layout, run record 18) gave **SIGNOFF FAIL**,
25 passed. Setup at SS in func -145.3 ps (75 ends, the same error returns)
and output setup -43.7 ps (24 ends, the upper-row channel outputs) stay
open; hold +2.8 ps (FF), shift setup +441.9 ps; DRC, LVS, routing (0
router violations), crossings (13 of 13), electrical, clocks, constraints
and exceptions pass. The bank's GDS had been written again (same layout)
after the bank's own sign-off, so the run found no bank run that judged it:
the levels check could not read the bank's verdict, and power (183.5 mW) and IR drop
(1.60%, a pass) counted no bank current, so the record check failed on
power. Those three items are therefore not taken from the head run; the
release run's power (975.1 mW) and drop stand. A bank run on that layout
afterwards gave SIGNOFF OPEN with 27 passed (IR drop and the die-area goal
open), as in the release run; a top run of power, IR and levels that reads
it had not ended when this was written. The own scripts on this
layout: scan shift, reset simulation, latencies (6 link cycles in every
bank, credits 5 to 7) and layout metrics pass; flat timing fails (setup
-106.6 ps, hold FF -26.7 ps); `make ir-terminals` on the release run's
voltage files passes (VDD 1.602%, VSS 1.234%).

Closed:

- Specification in `doc/`: the datasheet, the interface (ports, flit format,
  word layouts, resets, registers), the review table and the budget notes.
- Two protocol models (`make model`, outside CI), whose findings are rows P1
  to P4 of the review table; P4 is fixed in the RTL.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs written from the specification with a transaction-level reference
  model, including the revision's output-stage runs (review row RV2).
  Mutants and coverage run in CI and in the release run.
- Both levels from synthesis to GDS on the revised floorplan with no
  router violation, an ECO stage on the routed database, fill and the
  top's GDS with the banks merged; DRC, LVS, clocks, power, constraints,
  exceptions and the routing check pass at both levels.
- The bank meets setup and hold at every corner in both modes.
- Reset crossings at both levels (the bypass gate of `e280a09`; the top's
  once its entries name only existing crossings, `0fd08ec`) and the port
  buffers; the top's slew limit (0 pins over, was 352).
- Own scripts: equivalence of the final netlists, scan shift through every
  chain, four-state reset simulation, latencies on the routed netlists and
  layout metrics pass on the release layout; flat timing runs and fails
  (below). Each fails on a bad input.
- Hand-off: views of both levels (GDS, LEF, Liberty at SS, FF and TT, one
  corner a session, netlist, SPEF, SDC of each mode) pass `make
  views-check` on the release layout; pin-order tables, clock report,
  latencies and the integration notes (`doc/integration.rst`).
- Review rows RV1 to RV3 (`doc/design_review.rst`).
- Release 1.0 marked above, with its own `make signoff` run.

Open, each in `signoff/pending` with its figure:

- The top's setup: func -146.7 ps (76 ends, the banks' error returns,
  which pass through the west bank of each row, into the register block)
  and output -42.1 ps (21 upper-row channel outputs); flat timing setup
  -105.7 ps and hold -27.4 ps. Trials on the flow's bound for the test
  controls and on the area price did not improve the flow (run record 17).
  Tighter bank return budgets (two trials) and the register block's
  capture flops and counters moved beside the west banks (three trials)
  were worse at global route or at the bank's final report (run record
  18); the returns need a register stage of their own at the west bank's
  pins, an RTL change of one core cycle in the error counts. The channel
  outputs miss where a route found no straight M7 track over the lower
  bank (1,281 ports on 1,725 free tracks).
- IR drop: bank 1.049% (four attempts; a fourth with wider M5 straps passed
  the drop at 0.867% but missed setup by 8.7 ps, run record 17). The top's
  5.85% is a `tool:` row: the sign-off's analysis puts each bank's whole
  197.9 mW on one terminal at its outline centre, and those four terminals
  are the only ones above the 2% share; every terminal of the top's own
  cells is within 1.60% (`make ir-terminals`, which stands in, run record
  18). The drop of the top's grid over a bank down to the bank's pins is
  not measured by either.
- The bank's starting utilization (57.9% against 63%) and both die-area
  goals (bank 20,336 against 18,650 um2; top 178,040 against 163,600 um2).
- The top's levels check, which needs the bank's own SIGNOFF PASS.
- The sign-off's RTL check of the top stops with an error in its own
  reading of the RTL (pending row `rx_steer:rtl`, a `tool:` row, run again
  after the release with the same error); its first reading maps no cell
  to three arrays of the io path that are loaded word by word under gated
  clocks. The project's equivalence of the top's final netlist with the
  RTL (`make top-eq-final`, proved on the release layout) stands in.
- The top's hold buffers did not fall with the shorter clock insertion
  (15,745, review row RV1); most guard scan hops in the io path.

## Using the repository

The tools and which one runs each step are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool, and only its verdict SIGNOFF
PASS counts as signed off.

The test command, which CI runs, is:

    tests/ci.sh

It runs the lock comparison, the testbench through the sign-off command at
both levels, the mutation and coverage checks, the flow of both levels at
full size through detailed routing and the ECO stage to GDS, the floorplan
check (and that check on a bad input), the routed-layout checks of both
levels (and on bad inputs), equivalence of the final netlists (and of a
changed netlist), the top's IR check on a bad input, and the sign-off
command's early check of each level. It ends with a line `ci: N passed, N
failed`.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on the bank and then on the top, and then the project's
own scripts (`scan-sim`, `reset-sim`, `latency-sim`, `flat-timing`,
`layout-metrics`, `ir-terminals`). It runs outside CI.

Other targets: `make bank-gds`, `make top-gds`, `make bank-views`,
`make final-check-rx_bank`, `make final-check-rx_steer`, `make bank-eq-final`,
`make top-eq-final`, `make pictures` and `make model`. `python3
model/gen_cases.py` regenerates the testbench cases in `tests/cases/`.

Build results go to `build/`, which may be a link to a cache folder.
