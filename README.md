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

![Placed top level: notch (upper left, blocked), hub with the 17 io buffer macros, the column, and the four banks in two rows](doc/images/rx_steer_placed.png)

**The design is not signed off.** Both levels are synthesized and placed at
full size. The bank is routed with no router violations but misses setup;
the top stops at global route with overflow at the notch corner. The full
sign-off command has not yet been run at either level.

## Targets and measured results

Each figure names the run that made it. "CI" is `tests/ci.sh` on a clean
clone of the commit named. "Flow" is the layout flow run at the commit named,
in stages keyed on content. The RTL has not changed since commit `ce28458`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2.0 link cycles per flit | 2.000 | testbench `test=workload`, CI of `077647a` |
| Testbench | every run passes | 12 of 12 at each level's bench check | CI of `077647a` |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20 | sign-off mutation check, RTL `589e8bb`, bench `6472fbb` |
| Mutants, bank | 26 of 30 and 14 of 20 | 28 of 30 and 20 of 20 | same |
| Cells, bank | about 55,000 | 34,168 (11,213 registers) | bank synthesis, CI of `077647a` |
| Cells, top | about 38,000 | 37,879 (12,074 registers) | top synthesis, CI of `077647a` |
| Cells, all levels | about 258,000 | 174,551 | 4 x bank + top, same run |
| SRAM macros | 22 a bank, 17 top, 105 in all | 22, 17, 105 | same run |
| SLVT share | at most 35% a level | bank 4.7%, top 4.5% | same run |
| Bank starting utilization | 63% | 55.0% of the synthesized area; the outline (132.2 x 159.9 um) is 63% of the placed area, since 63% of the synthesized area did not route (run record 04) | bank floorplan, flow of `1b5dcc3` |
| Outline | L, 1.5:1 box, notch 40% x 50% | 522.1 x 348.0 um, notch held by the floorplan check; bank 132.2 x 159.9 um | top and bank floorplans, CI of `077647a` |
| Column at the notch | at least 45 um | at least 45 um, held by the floorplan check | CI of `077647a` |
| Row channel, strips | at most 12 um; 5 to 8 um | held by the floorplan check | CI of `077647a` |
| Setup at placement, bank | within about 5% (-37 ps) | -140.6 ps before repair (CI of `077647a`); -108.8 ps after repair (stage 3_4, flow of `1b5dcc3`) | as named |
| Setup at placement, top | within about 5% (-37 ps) | -1,319.9 ps before repair, hold -327 ps (CI of `077647a`, bank views from the placed bank); after repair -272.0 to -871.7 ps in flow runs, depending on the bank views (runs/runs.rst) | as named |
| Bank route | no violations, slack met | 0 router violations; setup -65.6 ps, hold -25.6 ps (routed); setup -139.3 ps, hold +1.3 ps after the ECO stage | bank stages 5_2 and 5_4, flow of `1b5dcc3` |
| Top global route | no overflow | 14,570 gcell edges over capacity, worst near the notch corner; setup -894.8 ps | top stage 5_1, flow run on the scripts of `1b5dcc3` (runs/runs.rst) |
| Equivalence | last netlist equal to the RTL | bank placed and top clock-tree netlists proved equal | `make bank-eq top-eq`, RTL `cd23906` |
| Scan chains | every chain shifts | 4 bank chains and 20 top chains shift; the top's clk_axi chain is empty | `make scan-sim`, placed netlists of `cd23906` |
| Reset, four states | no control output unknown | 0 misses, RTL and synthesized netlist | `make reset-sim`, `cd23906` |
| Flit-to-bank latency | at most 6 link cycles, equal for all banks | 6 by the RTL's stages | not yet measured on a routed netlist |
| Credit return | at most 9 link cycles | at most 6 in the cycle-level protocol model | not yet measured on a routed netlist |
| Static IR drop | 1% bank, 2% top | not measured | open |

The synthesized design is smaller than the statement's estimate: a bank has
34,168 cells, not about 55,000, at the largest accepted `DATA_LANES` (2). The
function is complete, and nothing was added to reach the estimate.

## Status

Closed:

- Specification in `doc/`: the datasheet, the interface (ports, flit format,
  word layouts, resets, registers), the review table and the budget notes.
- Two protocol models (`make model`, outside CI), whose findings are rows P1
  to P4 of the review table.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs written from the specification with a transaction-level reference
  model. Mutants run in CI.
- Synthesis, floorplan, power grid, scan insertion and placement at both
  levels, held to the floorplan and scan plan by a check that CI runs and
  that fails on a turned register file.
- Equivalence, scan shift and four-state reset simulations as own checks.

Open:

- Timing: the bank misses setup at its channel ready input (a 565 ps input
  budget into 1,276 output registers) and the top misses setup and routing at
  the notch corner (14,570 overflowed edges). Hold after the bank's ECO stage
  is met.
- Top routing, GDS, the hardened bank views from a signed-off bank, the full
  sign-off at both levels, flat timing, latencies on routed netlists, IR drop.
- Review row P4: the core-reset discard must step a bank's lanes in link
  order.
- Flops with an asynchronous reset are in no scan chain (469 a bank, 1,407 at
  the top), so the top's clk_axi chain is empty.
- Coverage in CI (from RTL freeze on).
- Every row of `signoff/pending`.

## Using the repository

The tools and which one runs each step are listed in `tools/README.rst`. The
sign-off command `signoff` is a required tool, and only its verdict SIGNOFF
PASS counts as signed off.

The test command, which CI runs, is:

    tests/ci.sh

It runs the lock comparison, the testbench through the sign-off command at
both levels, the mutation checks, synthesis and placement of both levels at
full size, the floorplan and scan check (and that check on a bad input), and
the sign-off command's early check of each level's placed layout. It ends
with a line `ci: N passed, N failed`.

Other targets: `make bank-place`, `make top-place`, `make bank-route`,
`make bank-eco`, `make top-grt`, `make bank-check`, `make top-check`,
`make bank-eq`, `make top-eq`, `make scan-sim`, `make reset-sim`,
`make pictures` and `make model`. `python3 model/gen_cases.py` regenerates
the testbench cases in `tests/cases/`. Run records are in `runs/`.

Build results go to `build/`, which may be a link to a cache folder.
