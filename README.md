# Egersund-MTR

Egersund-MTR is the meter lookup of the receive policer in a 400 Gb/s DPU. It
takes one packet descriptor per cycle, finds the descriptor's meter and rate
profile through a tenant table and a hashed four-way indirection table, meters
it with a two-rate three-color meter (RFC 2698, color-blind), and returns a
40-bit verdict in arrival order. It is built in ASAP7 at 1.0625 GHz (941 ps,
timed at SS) as a top, one lookup partition and four placements of a meter
partition, with 27 SRAMs. An AXI4-Lite port on the divided clock loads the
tables and reads meter state.

![Placed top level: west strip, lookup partition, four meter partitions and the spine](runs/mtr_top-placed.png)

The placed top (grey blocks are the partitions): the west strip at the left
edge, the lookup partition, the west channel with the operation registers and
the AXI slave in front of the lookup's east edge, and the spine between the two
rows of meter partitions with the dispatch FIFO and the reorder buffer.

## Status

Both partitions are signed off: `signoff run` gives SIGNOFF PASS for
`mtr_meter` and `mtr_lookup` on the partitions rebuilt with the repair stage
after routing (runs/partition-closure.rst). The top is not signed off. Its west
end was given a new floorplan (runs/top-floorplan-west.rst): the lookup's
operation inputs moved to its east edge, the spine grew to 17.28 um inside the
outline goal, `rst_n` moved over the west strip, and the flow repairs after
global routing. Global routing then left 112 overflow instead of 18,207, and
the routed top's figures are in the table below. Every miss is a row of
signoff/pending with its figure and cause.

The RTL is frozen. The last change held the walker's visits until the
partitions leave reset, after `test=window_credit` reported "miss 17 of the
burst took 30 cycles, not 25, with 18 window credits" (Egersund-MTR design
review, row P22). From here an RTL change needs a reason from a report, a review
or a failing test. The outline at freeze was 399.6 x 149.04 um; the top's
limits hold it to at most 61,000 um2 since, and it is now:

| level | outline (um) | standard-cell utilization |
|---|---|---|
| `mtr_meter` | 139.5 x 67.5 | 53.8% placed, 60.0% routed |
| `mtr_lookup` | 97.5 x 149.04 | 22.0% placed, 25.9% routed (bounded by its 11 macros) |
| `mtr_top` | 399.6 x 152.28 (60,851 um2) | 55.9% of the top's rows, routed |

## Targets and measured results

Partition figures come from `signoff run signoff/mtr_meter.toml --record` and
`signoff run signoff/mtr_lookup.toml --record` on `make meter-final` and `make
lookup-final` (commit ea08573's partition flow), and from `make targets` on their
final databases. Top figures come from `signoff run signoff/mtr_top.toml
--record` on the top built by commit 71fac3c's flow (`make top-final`), and
cross-level figures from `make flat-timing` and `make clock-insertion` on the
three sign-off runs' outputs. The SRAMs have a typical view only, so every slack
that touches them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, random meters, a fifth on eight hot meters | at least 0.9 per cycle | 0.999 | bench `test=workload` |
| Latency, acceptance to `verdict_valid`, idle block | at most 30 cycles | 25 | bench `test=workload` |
| Sign-off verdict | SIGNOFF PASS | meter PASS, lookup PASS, top FAIL (open: routing, ir, drc, lvs, slack, clocks, electrical) | sign-off runs |
| Setup, routed, worst mode and corner | 0 ps | meter +21.9, lookup +62.4, top -50.7 ps | sign-off runs |
| Hold, routed | 0 ps | meter +9.4, lookup +7.3, top -21.2 ps (TT), -36.6 ps (FF) | sign-off runs |
| Port skew in a partition | at most 47 ps | meter and lookup pass; top port skew passes, clock-pin slew 73.1 ps at TT on 12 pins (at most 60) | sign-off runs |
| DRC, LVS, routing | clean | clean at both partitions; top 1,810 router markers in the spine, LVS traced with 155 shorts, 12 DRC rules beyond a stock block's | sign-off runs |
| Static IR drop | 1% per partition, 2% top | both partitions pass; top VDD 6.1%, VSS 12.4% (with routing shorts to both rails) | sign-off runs |
| Outline of the top | at most 61,000 um2 | 60,851 um2 | floorplan |
| Cells, `mtr_meter` (`WINDOW_DEPTH` 18) | estimate 20,000, ceiling 40,000 | 20,151 at synthesis | sign-off run |
| Cells, `mtr_lookup` | estimate 19,000, ceiling 38,000 | 6,607 at synthesis | sign-off run |
| Cells, `mtr_top` | estimate 13,000, ceiling 26,000 | 18,547 at synthesis | sign-off run |
| Partition utilization | start at 54% | meter 53.8% placed, 60.0% routed; lookup 25.9% routed | `make targets`, runs/meter-outline.rst |
| Plain channels between partitions | at most 12 um | 11.904 um west, 5.130 um central | `make targets LEVEL=mtr_top` |
| SLVT share of cells | at most 35% | meter 16.1%, lookup 11.3%, top 12.7% | `make targets` |
| Hold cells, share of cell area | under 10% | meter 6.26%, lookup 9.22%, top 4.24% | `make targets` |
| Mutants caught | 85% at the partition | meter 30 of 30 of the draw; lookup and top pass | sign-off runs |
| Coverage, lines and branches | at least 90% | passes at every level (in CI) | sign-off runs |
| Insertion delay | at most 595 ps, 714 ps through the divider | `clk` 626.4 ps at a lookup SRAM (flops 595.5 ps), `axi_clk` 566.0 ps at SS | `make clock-insertion` |
| Skew across both levels | at most 100 ps | `clk` 192.2 ps at SS, 148.2 ps at FF (5% OCV included; divider register on its own row); `axi_clk` 95.0 ps | `make clock-insertion` |
| Flat timing, 5% OCV | closed | 9 misses at SS, 19 at FF: every partition's `scan_in` in func mode (lookup -121.9 ps; the top's locked port budget and the partitions' overlap), meter outputs hold -5.5 ps at FF; without the scan pins every boundary meets setup | `make flat-timing` |
| Scan shift through every chain | every chain returns its pattern | all 12 chains of the routed top with both partitions in place, and both partitions alone (4 chains) | `make scan-shift` |
| Four-state reset simulation | no control output unknown | passes | `make reset-sim` (in CI) |

## Layout

| level | picture |
|---|---|
| `mtr_meter` placed | runs/mtr_meter-placed.png |
| `mtr_lookup` placed | runs/mtr_lookup-placed.png |
| `mtr_top` placed | runs/mtr_top-placed.png |
| `mtr_meter` routed | runs/mtr_meter-routed.png |
| `mtr_lookup` routed | runs/mtr_lookup-routed.png |
| `mtr_top` routed, as streamed | runs/mtr_top-routed.png (partitions drawn as grey blocks, the top's M3 to M7) |

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; SRAMs, clock gates and the divider behind wrappers |
| `tb/` | the self-checking top-level testbench and simulation models of the fakerams |
| `model/` | the Python reference model and the two Murphi models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by make |
| `signoff/` | sign-off configurations and the specification's limits |
| `designs/` | design descriptions for the sign-off tool, generated by `scripts/write_designs.py` from the RTL list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the runs table, run records, layout pictures |
| `scripts/`, `tests/` | project checks and test inputs |

## Building and testing

The test command is `make check`. It runs the model's unit tests, the
testbench on the RTL and the model cross-check of every run's trace, the
sign-off tool's function checks, the flow of `mtr_meter` through global
placement, the flow's bad-input checks, the sign-off tool's early checks on
every level and the floorplan check. `.ci/run` installs what it needs and calls
it.

| command | what it does |
|---|---|
| `make test` | model unit tests, testbench, cross-check |
| `make model` | both Murphi models and their fault variants (about three minutes, not in CI) |
| `make meter-place`, `make lookup-place` | a partition from RTL to detailed placement |
| `make top-place` | the top to detailed placement, with the partitions' views |
| `make flow-check` | shows the flow stopping on each kind of bad input |
| `make meter-final`, `make lookup-final` | a partition through clock tree, routing, repair after routing, fill, GDS and its timing views |
| `make top-final` | the top to GDS, with the partitions' layouts merged and each copy's box checked |
| `make top-eco` | the top's repair after routing, in a session of each corner (not yet feeding the fill stage) |
| `make scan-in-proof` | proves on the routed netlists that every `scan_in` reaches only SI pins, which the functional constraints' exception needs |
| `make signoff` | every level rebuilt and signed off, and the project's scripts, with one summary (about four hours) |
| `make handoff` | the hand-off views of every level with a manifest (`HANDOFF_DRAFT=1` ships them with the misses listed) |
| `make track-budget` | nets across each region of the placed top against its tracks at 70% |
| `make top-bumps` | the IR-drop sources of the top's sign-off configuration, from its grid |
| `make top-htree-layers` | the routed H-tree's wire on each layer, failing on a trunk off M6 and M7 |
| `make targets LEVEL=...` | hold-cell share, SLVT share, utilization and channel widths of a database |
| `make flat-timing`, `make clock-insertion` | setup, hold and clock insertion across the levels, on the sign-off runs' netlists and parasitics |
| `make reset-sim` | the four-state reset simulation in Icarus |

## Tools

| tool | used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check; only SIGNOFF PASS signs the design off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan to placement |
| Verilator | the testbench |
| KLayout (Python module) | GDS streaming and layout pictures |
| Icarus Verilog 13 | the four-state reset simulation |
| OpenSTA (`sta`) | flat timing across the levels |
| Python 3.11, pytest | reference model and project checks |
| rumur | the Murphi models (`make model`) |
| the ASAP7 kit in `$FLOW_HOME/platforms/asap7` | cells, SRAM views, technology |
