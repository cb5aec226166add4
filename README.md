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

![Routed top level, macros and blockages only: notch (upper left, blocked), hub with the 17 io buffer macros, the column, and the four banks in two rows](doc/images/rx_steer_routed.png)

**The design is not signed off.** The bank (57.9% starting utilization,
129.168 x 157.440 um) goes from synthesis to GDS and its views with no
router violation. Its full sign-off, run on the bank that this commit
builds (reset bypass `e280a09`, port buffers `08ac08f`; run record 16),
is SIGNOFF OPEN: 26 checks pass, setup and hold are met in both modes at
every corner (+14.8 ps and +8.9 ps), and only IR drop (1.049% against 1%,
three attempts missed) and the die-area goal stay open, both listed in
`signoff/pending`. The top level routes on the revised floorplan: with the
row channel's M7 share (`00e0a96`) the router left 1,079, 653 and 0
violations at CI's 8 threads, and the flow of `77b1dc6` closed in five
calls. The top's full sign-off has not been run on the revised floorplan;
a partial run of `77b1dc6` failed its crossings (the reset bypass, mended
since). The hand-off figures of the integration notes come from the flow
of `00e0a96`, run from synthesis in a clean build folder at 8 threads.
Figures marked `3881bbd` come from the previous floorplan.

## Targets and measured results

Each figure names the run that made it. "Flow" is the layout flow of the
commit named, run in stages keyed on content; "sign-off" is the full
`signoff run` on that layout. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained rate | at most 2.0 link cycles per flit | 2.000 | testbench `test=workload`, bank sign-off of `6aff477` |
| Testbench | every run passes | 12 of 12 at each level's bench check | CI of `6422e12` |
| Coverage | 90% of lines and branches | bank 100% and 100%, top 99.6% and 98.7% | bank sign-off (run record 16), top sign-off of `3881bbd` |
| Mutants, bank | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 caught; one survivor, `test_mode` stuck at 0 in the reset bypass, is equivalent by reasoning and not proved (run record 16) | bank sign-off (run record 16) |
| Mutants, top | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 | top sign-off of `3881bbd` |
| Cells, bank | about 55,000 | 32,942 synthesized, 46,073 routed | bank sign-off of `6aff477`; layout metrics, flow of `3881bbd` |
| Cells, all levels | about 258,000 | 252,291 routed (4 x bank + top) | layout metrics, flow of `3881bbd` |
| SRAM macros | 22 a bank, 17 top, 105 in all | 22, 17, 105 | flow of `3881bbd` |
| SLVT share | at most 35% a level | bank 23.6%, top 16.4% | layout metrics, flow of `3881bbd` |
| Bank starting utilization | 63% | 57.9% of the synthesized area (129.168 x 157.440 um, 20,336 um2 against a goal of 18,650); 63% did not route in three floorplans (run record 12) | bank sign-off of `06562f9` |
| Utilization | | bank 65.5%, top 68.2% of its core less the notch (macros included), outline 46.4% | layout metrics, flow of `3881bbd` |
| Outline | L, 1.5:1 box, notch 40% x 50% | 524.1 x 349.4 um, notch 209.6 x 174.7 um; bank 132.2 x 159.9 um | top floorplan, flow of `3881bbd` |
| Column, channel, strips | column at least 45 um; channel at most 12 um; strips 5 to 8 um | column 45.25 um, row channel 11.904 um, strips 7.56 and 7.83 um | top floorplan, flow of `3881bbd` |
| Setup, bank | met at SS in every mode | +14.8 ps func, +326.6 ps shift (SS); +2.7 ps in the flow report | bank sign-off and flow, run record 16 |
| Hold, bank | met | +8.9 ps (FF, both modes); +8.9 ps in the flow report | same |
| Setup, top | met at SS in every mode | -185.8 ps in the flow report of `00e0a96` (run record 16), -164.0 ps at SS in func (shift +438.4 ps) in its views' timing; -240.8 ps (63 ends, the upper row's channel inputs) and output setup -161.7 ps at the previous floorplan's sign-off | flow and `make views-check` of `00e0a96`; top sign-off of `3881bbd` |
| Hold, top | met | +1.2 ps in the flow report of `00e0a96` and at FF in its views' timing; -2.2 ps at FF (1 end) at the previous floorplan's sign-off | same |
| Slew, top | at most 0.32 ns | 0.544 ns at 352 pins (channel repeaters' inputs) | same |
| Flat timing | both levels, every mode | setup func SS -228.8 ps (535 ends), hold FF -3.0 ps (1 end); shift setup met | `make flat-timing`, flow of `3881bbd` |
| Routing | no router violation | bank 0 (run record 16); top 0 with the row channel's M7 share (1,079, 653 and 0 in three calls at 8 threads), and 0 in CI of `77b1dc6` and in a local run of it (2,464, 1,871, 1,039, 233 and 0) | flow of `00e0a96` in a clean build folder, CI and flow of `77b1dc6`, run records 15 and 16 |
| Flit-to-bank latency | at most 6 link cycles, equal for all banks | 6 in every bank | `make latency-sim`, routed netlists of `77b1dc6` and `00e0a96` |
| Credit return | at most 9 link cycles | 5 to 7 | same |
| Port skew | within the clocks' limits | bank clk_core 17.7 ps, clk_link 8.6 ps (sign-off, SS); spread of the arrivals at the port registers at SS: bank clk_core 23.9 ps, clk_link 15.9 ps, top clk_core 23.9 ps, clk_link 22.4 ps, clk_axi 5.8 ps | bank sign-off of `06562f9`; `make clock-report`, flow of `00e0a96` |
| Clock insertion | targets of the budget notes: clk_link 340 ps, clk_core and clk_axi 440 ps at the top | top port registers at SS: clk_link 329.5 ps, clk_core 375.1 ps (546.3 ps on the previous floorplan), clk_axi 412.6 ps; bank clk_link 154.4 ps, clk_core 204.1 ps | `make clock-report`, flow of `00e0a96` |
| Static IR drop | 1% bank, 2% top | bank VDD 1.049%, VSS 1.009% (at a register file; bank sign-off, run record 16); top VDD 3.25%, VSS 3.02% (at the io buffer's register files, `3881bbd`) | bank sign-off of `06562f9`, top sign-off of `3881bbd` |
| Equivalence | last netlist equal to the RTL | bank and top final netlists proved equal | `make bank-eq-final top-eq-final`, flow of `3881bbd` |
| Scan chains | every chain shifts | bank 4 chains (10,732 flops) and top 21 chains (the banks' 16 shifted whole through the top) shift; the top's clk_axi chain is empty | `make scan-sim`, final netlists of `3881bbd` |
| Reset, four states | no control output unknown | 0 misses, RTL and synthesized netlists, each domain's reset alone too | `make reset-sim`, `3881bbd` |

The figures of the flow of `3881bbd` come from its constraints, in which
the scan ports took 0 ps outside the block in func mode; commit `6e5b9b7`
gives them a nominal 10 ps, which sign-off's constraint check requires, and
has been run only by CI.

## RTL freeze

The RTL is frozen at commit `fe7fc02` (discard in link order, the bank's
channel output stage behind clock gates, the io gate enables from registered
state). A later RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message.

## Status

Closed:

- Specification in `doc/`: the datasheet, the interface (ports, flit format,
  word layouts, resets, registers), the review table and the budget notes.
- Two protocol models (`make model`, outside CI), whose findings are rows P1
  to P4 of the review table; P4 (the discard steps a bank's lanes in link
  order) is fixed in the RTL.
- RTL of both levels at full size, and a self-checking testbench of twelve
  runs written from the specification with a transaction-level reference
  model. Mutants and coverage run in CI.
- The bank from synthesis to GDS on the revised floorplan: scan insertion,
  placement, clock tree, repair, global and detailed routing with no router
  violation, fill, an ECO stage on the routed database that repairs setup,
  hold and limits in two rounds, and its views (LEF, Liberty one corner a
  session, netlist). Its full sign-off (bank of `06562f9`) meets setup and
  hold in both modes and passes 23 checks.
- The top's global route on the revised floorplan: 16 gcell edges over the
  adjusted capacity at commit `f2c75aa` (was 1,303 at `9705c87`), from the
  wider broadcast bands, the upper row's channel ports spread over the free
  M7 tracks, global routes kept out of the gaps between banks and the
  bank's clock pins clear of the top's M7 straps (run record 15).
- The top's detailed route on the revised floorplan: CI of `77b1dc6`
  passed, through the top's flow to GDS, and with the row channel's M7
  share (`00e0a96`) the router closes in three calls at 8 threads (run
  record 16, section 6).
- The bank's reset crossings and port buffers: the bank's full sign-off of
  this commit's bank passes both (run record 16).
- Own scripts: equivalence of the final netlists, scan shift through every
  chain, four-state reset simulation, latencies on the routed netlists, flat
  timing across the hierarchy, layout metrics, and the routed-layout checks
  that CI runs. Each fails on a bad input.
- Hand-off views on the revised floorplan: the views of both levels of
  `00e0a96` (run from synthesis in a clean build folder) pass all six
  parts of `make views-check` (the bank's clock pins are area pins inside
  the outline), and `make views-check-bad` catches all 11 faulty bank
  copies (run on the views of `77b1dc6`). The pin-order tables, the clock
  report, the latencies and the integration notes' figures come from that
  flow.

Open:

- The top's detailed route counts are not repeatable past the second
  router call at 8 threads (1,106, 1,187 and 1,039 after the third call in
  three runs of `77b1dc6`); the flow of `00e0a96` closed in its third call
  in the one run at 8 threads and one at 6.
- The bank's IR drop (1.049% against 1%): three attempts with the register
  files' own M5 straps missed (run record 16).
- The bank's starting utilization (57.9% against 63%) and both die-area
  goals.
- The top's timing (setup -185.8 ps in the flow report of `00e0a96`,
  -164.0 ps at SS in its views' timing), its full sign-off on
  the revised floorplan (a partial run of `77b1dc6` failed crossings:
  1,309 reset crossings through the synchronizer bypass that `e280a09`
  mends; not run since), IR drop, closure by class, flat timing and
  `make signoff`.
- The hand-off release 1.0: on `00e0a96` the views of both levels pass
  `make views-check`, the pin-order tables, clock report and latencies
  are made and in the integration notes, but neither level is signed off
  and `make signoff` has not been run from a clean checkout.
- Every row of `signoff/pending`.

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
changed netlist), and the sign-off command's early check of each level. It
ends with a line `ci: N passed, N failed`.

`make signoff` rebuilds both levels from the committed files to GDS, runs
the sign-off command on the bank and then on the top, and then the project's
own scripts (`scan-sim`, `reset-sim`, `latency-sim`, `flat-timing`,
`layout-metrics`). It runs outside CI.

Other targets: `make bank-gds`, `make top-gds`, `make bank-views`,
`make final-check-rx_bank`, `make final-check-rx_steer`, `make bank-eq-final`,
`make top-eq-final`, `make pictures` and `make model`. `python3
model/gen_cases.py` regenerates the testbench cases in `tests/cases/`.

Build results go to `build/`, which may be a link to a cache folder.
