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
block; the partition `rx_bank` is hardened once and placed four times.

![Placed top level](doc/images/rx_steer_placed.png)

The design is **not signed off**. It is placed at both levels; clock trees,
routing, GDS and sign-off are still to come (see Status).

## Targets and measured results

Each figure names the run that made it. Commit `d7fd077` is the RTL that the
synthesis and placement figures come from, unless a row says otherwise.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | 2.0 link cycles per flit at most | 2.000 | testbench `test=workload`, sign-off bench check at `d7fd077` |
| Testbench runs | all pass | 10 of 10 pass | sign-off `lock,design,bench`, `d7fd077` |
| Cells, bank | about 55,000 | 30,811 (10,430 registers) | bank synthesis, `3681d61` flow on `d7fd077` RTL |
| Cells, top | about 38,000 | 37,844 (12,070 registers) | top synthesis, same run |
| Cells, all levels | about 258,000 | 161,088 | 4 x bank + top, same run |
| SRAM macros | 22 a bank, 17 top, 105 | 22, 17, 105 | same run |
| SLVT share | at most 35% | bank 4.0%, top 0.8% | same run |
| Bank starting utilization | 63% | 62.8% | bank floorplan, same run |
| Outline | L, 1.5:1, notch 40% x 50% | 486.4 x 324.3 um, notch 194.6 x 162.0 um | top floorplan, same run |
| Column at the notch | at least 45 um | 45.6 um | same run |
| Row channel | at most 12 um | 10.75 um | same run |
| Edge strips | 5 to 8 um | 7.56 and 7.73 um | same run |
| Worst setup slack at placement, bank | within about 5% of the period | -192.7 ps (before timing repair) | bank detailed placement, same run |
| Worst setup slack at placement, top | within about 5% of the period | -111.5 ps (before timing repair) | top detailed placement, same run |
| Flit-to-bank latency | at most 6 link cycles, equal for all banks | 6 by construction (RTL stages) | not yet measured on a routed netlist |
| Credit return | at most 9 link cycles | not yet measured | open |
| Static IR drop | 1% bank, 2% top | not yet measured | open |

The synthesized design is smaller than the statement's estimate: a bank has
30,811 cells, not about 55,000, at the largest accepted `DATA_LANES` (2). The
function is complete, and nothing was added to reach the estimate.

## Status

Closed:

- Specification (`doc/`): interface, datasheet and review table.
- RTL of both levels at full size, and a self-checking testbench written from
  the specification with a transaction-level reference model.
- Synthesis, floorplan, power grid, scan insertion and placement at both
  levels, with a floorplan and scan check that CI runs.

Open:

- Timing repair at placement, clock trees, routing, GDS, hardened bank views
  and the full sign-off at both levels.
- Equivalence, scan shift simulation, four-state reset simulation, latency
  measurements on the routed netlists, flat timing across the hierarchy.
- Coverage in CI (from RTL freeze on).
- Every item in `signoff/pending`.

## Using the repository

The tools are named in `tools/README.rst`. The sign-off command `signoff` is a
required tool, and only its verdict SIGNOFF PASS counts as signed off.

The test command, which CI runs, is:

    tests/ci.sh

It runs the lock comparison, the testbench and mutants through the sign-off
command, synthesis and placement of both levels at full size, the floorplan
and scan check (and that check on a bad input), and the sign-off command's
early check of each level's placed layout.

Other targets: `make bank-place`, `make top-place`, `make bank-check`,
`make top-check`, `make model` (protocol models, outside CI).
`python3 model/gen_cases.py` regenerates the testbench cases in
`tests/cases/`.

Build results go to `build/`, which may be a link to a cache folder.
