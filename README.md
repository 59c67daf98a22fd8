# Egersund-MTR

Egersund-MTR is the meter lookup of the receive policer in a 400 Gb/s DPU. It
takes one packet descriptor per cycle, finds the descriptor's meter and rate
profile through a tenant table and a hashed four-way indirection table, meters
it with a two-rate three-color meter (RFC 2698, color-blind), and returns a
40-bit verdict in arrival order. It is built in ASAP7 at 1.0625 GHz (941 ps,
timed at SS) as a top, one lookup partition and four placements of a meter
partition, with 27 SRAMs. An AXI4-Lite port on the divided clock loads the
tables and reads meter state.

![Routed top level: the lookup partition at the west, four meter partitions and the spine between them](runs/top-final-wires-routed.png)

The routed top, with the partitions drawn as grey blocks: the west strip at the
left edge, the lookup partition, the west channel with the operation registers
and the AXI slave in front of the lookup's east edge, and the spine between the
two rows of meter partitions with the dispatch FIFO and the reorder buffer. The
coloured lines are the top's own routing on M3 to M7.

## Release 1.0

Release 1.0 is commit 2e858c4 (tag `v1.0`). `make signoff` was run once on a
clean clone of it (run record release-1.0):

| level or script | result |
|---|---|
| `mtr_meter` | built in 165.9 min (side by side with the lookup), SIGNOFF PASS in 24.5 min |
| `mtr_lookup` | built in 165.9 min, SIGNOFF PASS in 18.1 min |
| `mtr_top` | built in 120.2 min, SIGNOFF FAIL in 50.8 min (failed: crossings, routing, lvs; open: ir, drc, slack, clocks, electrical) |
| scan-shift, scan-in-proof, reset-sim, targets of each level | PASS |
| flat-timing | FAIL, 10 failures at SS and 19 at FF |
| clock-insertion | FAIL, `clk` insertion 611.8 ps and skew 198.0 ps at SS, hold into the divider |
| htree-layers | FAIL, `clk_root` with 51.5 um off M6 and M7 |
| whole run | FAIL, 4 of 13 rows, 401.4 min |

The runs table (`runs/runs.rst`) and the run records hold every build after it.
Trial ECO scripts that the flow does not carry are kept at the commits that ran
them: delay cells at FF on the partitions' launch paths, balance stages taken out
ahead of the latest clock gates and `clk_root`'s guides moved to M6 and M7 at
commit fd644b0 (run record top-final-eco-hold), and the same edits with the grid
stacks' M6 blocked for the route at commit 45aece3 (run record
top-final-eco-blockages). The final ECO's marker-spot step, which stood in
`flow/mtr_top/final_eco_routed.tcl` up to commit 551a7eb (switched off from
commit ab90d56), is kept outside the build in
`flow/mtr_top/final_eco_marker_spots.tcl`, and runs only inside that script at
those commits.

## Status

The design is not signed off.

Since the release the RTL has one change: the dispatch ignores the partitions'
outputs while `core_ready` is low, which a core reset of one or two `clk` edges
needs (run record short-core-reset). The second part of the testbench's
`test=core_reset` fails without it. Shift mode times `scan_en` as an input at
every level instead of holding it at 1 (run record shift-scan-enable).

Both partitions were rebuilt at commit badc18a from an empty build folder and
give SIGNOFF PASS. The top was placed again on them at commit 677777f, with
its cells kept out from under the grid's M5 strap pairs and the H-tree's taps
no longer trimmed a second time on the global route, and finished with the
final ECO of commit ffece77 (run record top-final-wires), whose second stage
puts `clk_root` on M6 and M7, trims the taps and repairs the late partition
inputs on its own wires. It gives SIGNOFF OPEN with only the static IR drop
open (5.71% on VDD and 6.80% on VSS at `u_lookup`, at most 2%): routing, DRC
and LVS are clean, setup (+15.4 ps at SS) and hold (+0.8 ps at FF) are met in
both modes, with `scan_en`'s loads and the SI paths timed in shift mode, and
the port registers spread 36.6 ps (at most 47 ps). Flat timing passes at SS
and FF, the H-tree keeps to M6 and M7, and the scan chains of the final top
shift their patterns. The clock's skew across the levels (190.4 ps at SS) misses the
project's own check. Each miss stands in `signoff/pending` with its figure and
cause.

The flow's constraint check (`flow_check_constraints` in
`flow/common/setup.tcl`) no longer lets pass the registers behind a clock gate
held open, since no mode holds `scan_en` at 1 any more; `make flow-check` shows
it stopping on such an SDC. That file is an input of every stage of every level,
so `make` runs every stage again after that change. The build above ran with the
file as at commit 7be4e7d, where every stage's log reads "every endpoint
constrained"; the rebuild at the current commit has not been run.

The figures below for the top are those of this build. The build of record
before it, the top of commit 621743d (run record top-final-eco), on the RTL
before the core reset change and with the shift constraints that held
`scan_en` at 1, also signed off OPEN with only the IR drop open; a figure of it
is named as such where it is still the best.

The hand-off views are built with `make handoff HANDOFF_DRAFT=1`, which marks
the top DRAFT in the manifest, since its verdict is OPEN. They were built from
this build: 40 files, and the flat netlist links in OpenSTA with the five
partition instances and 126,558 leaf cells (HANDOFF CHECK PASS).

| level | outline (um) | standard-cell utilization |
|---|---|---|
| `mtr_meter` | 139.5 x 67.5 | 60.1% routed |
| `mtr_lookup` | 97.5 x 149.04 | 26.0% routed (bounded by its 11 macros) |
| `mtr_top` | 399.6 x 152.28 (60,851 um2, goal at most 61,000) | 57.0% of the top's rows |

Utilization is `make targets`' figure: standard-cell area over the level's rows.

## Targets and measured results

The partitions' figures come from their rebuild at commit badc18a, signed off
with `signoff run` (run record shift-scan-enable). The top's figures and those
across the levels come from the top built at commit 677777f with the final ECO
of commit ffece77 (run record top-final-wires), signed off with `signoff run`
and checked with `make flat-timing`, `make clock-insertion` and the other
scripts named in the table; a figure marked "build of record" is that of the
top of commit 621743d (run record top-final-eco). Neither was one `make signoff` command. The SRAMs have a
typical view only, so every slack that touches them is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| Throughput, random meters, a fifth on eight hot meters | at least 0.9 per cycle | 0.999 | bench `test=workload`, sign-off runs at badc18a and of the top |
| Latency, acceptance to `verdict_valid`, idle block | at most 30 cycles | 25 | bench `test=workload`, sign-off runs at badc18a and of the top |
| Sign-off verdict | SIGNOFF PASS | meter PASS, lookup PASS; top OPEN (ir open; 28 checks passed) | sign-off runs |
| Setup, routed, worst mode and corner | 0 ps | meter +10.3, lookup +56.5, top +15.4 ps (SS, into a dispatch clock gate's enable; `scan_out[0]` +17.0 ps) | sign-off runs |
| Hold, routed | 0 ps | meter +9.7, lookup +8.7 ps; top +24.0 (SS), +11.0 (TT), +0.8 ps (FF) | sign-off runs |
| Hold and setup in shift mode on `scan_en`'s loads and SI paths | 0 ps | hold on SE / SI at SS: meter +105.7 / +24.8, lookup +93.2 / +22.5, top +31.7 / +24.0 ps; top at FF +18.8 / +0.8 ps; setup above 3,290 ps at every level | sign-off runs, `timing/shift` |
| Slew | 320 ps | every level passes | sign-off runs |
| Port skew in a partition | at most 47 ps | meter 15.1, lookup 35.9 ps; the top's port registers 36.6 ps at worst in its clocks check | sign-off runs |
| DRC, LVS, routing | clean | clean at every level | sign-off runs |
| Static IR drop | 1% per partition, 2% top | meter 0.54%, lookup 0.86%; top VDD 5.71%, VSS 6.80% | sign-off runs |
| Outline of the top | at most 61,000 um2 | 60,851 um2 | sign-off run |
| Cells at synthesis | meter 20,000 (ceiling 40,000), lookup 19,000 (38,000), top 13,000 (26,000) | meter 20,151, lookup 6,607, top 18,443 | sign-off runs |
| Partition utilization | start at 54% | meter 60.1%, lookup 26.0% routed | `make targets` |
| Plain channels between partitions | at most 12 um | 11.904 um west, 5.130 um central | `make targets LEVEL=mtr_top` |
| SLVT share of cells | at most 35% | meter 16.1%, lookup 11.2%, top 12.6% | `make targets` |
| Hold cells, share of cell area | under 10% | meter 6.34%, lookup 9.37%, top 3.82% | `make targets` |
| Mutants caught | 85% at the partition | meter 100% of the draw (control 95%), lookup 90% of the draw (control 100%); top 96.7% (29 of 30), control 95%; the top's survivors are `u_reset.core_ready_visible` inverted, which no zero-delay simulation can see, and a control mutant proven equivalent (design review, Gaps in the checks) | sign-off runs, `make signoff-function` |
| Coverage, lines and branches | at least 90% | 100% and 100% at both partitions and at the top | sign-off runs |
| Insertion delay | at most 595 ps, 714 ps through the divider | `clk` 567.4 ps at a meter SRAM, `axi_clk` 487.7 ps at SS | `make clock-insertion` |
| Skew across both levels | at most 100 ps | `clk` 190.4 ps at SS, 131.2 ps at FF (5% OCV included; 177.2 and 128.7 ps before the meters' taps took four delay stages each for the output ports' budgets; hold into the divider +39.0 and +17.1 ps); `axi_clk` 93.1 and 56.0 ps | `make clock-insertion` |
| Flat timing, 5% OCV | closed | passes at SS and FF: boundary setup +26.9 ps at SS (`u_lookup` to `scan_out[0]`), boundary hold +7.3 ps at FF (`u_lookup/lk_out_profile[50]`); the lookup's latest input 265.3 ps and the meters' 162.7 to 203.9 ps after their mean clock at SS (at most 300), the meters' earliest -24.4 ps (at least -40) | `make flat-timing` |
| H-tree on M6 and M7 | no trunk off them | none of 54 nets off them; `clk_root` 1.6 um off M6 and M7 at its 5 pins (5.0 allowed; 104.1 um before) | `make top-htree-layers` |
| Scan shift through every chain | every chain returns its pattern | all 12 chains of the final top with both partitions' final netlists in place, and both partitions alone (16 passed, 0 failed) | `make scan-shift` |
| Four-state reset simulation | no control output unknown | passes on the current RTL | `make reset-sim` |

## Layout

| level | picture |
|---|---|
| `mtr_meter` placed | runs/mtr_meter-placed.png |
| `mtr_lookup` placed | runs/mtr_lookup-placed.png |
| `mtr_top` placed | runs/mtr_top-placed.png |
| `mtr_meter` routed | runs/mtr_meter-routed.png |
| `mtr_lookup` routed | runs/mtr_lookup-routed.png |
| `mtr_top` routed without repair (release 1.0), as streamed | runs/mtr_top-routed.png (partitions drawn as grey blocks, the top's M3 to M7) |
| `mtr_top` routed, repaired in the flow before the final ECO, as streamed | runs/top-eco-guides-routed.png (run record top-eco-guides) |
| `mtr_top` routed after an earlier repair, not kept | runs/top-eco-route-routed.png (run record top-eco-route) |
| `mtr_top` routed after the final ECO, build of record, as streamed | runs/top-final-eco-routed.png (run record top-final-eco) |
| `mtr_top` routed after the final ECO on the current RTL and flow (the flow's result), as streamed | runs/top-final-wires-routed.png (run record top-final-wires) |
| `mtr_top` routed after the final ECO of commit 551a7eb, as streamed | runs/top-strip-keepouts-routed.png (run record top-strip-keepouts) |
| `mtr_top` routed after the final ECO on the current RTL, before the keep-outs under the grid's strap pairs, as streamed | runs/top-rebuild-routed.png (run record top-rebuild-repair) |
| `mtr_top` after the final ECO of run record top-final-eco-blockages, not kept, as streamed | runs/top-final-eco-blockages-routed.png |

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
four-state reset simulation, the scan-in proof's and the mutant proof's cases,
the sign-off tool's function checks, the flow of `mtr_meter` through global
placement, the flow's bad-input checks, the sign-off tool's early checks on
every level, the floorplan check, and the failing cases of the targets, H-tree
layer and sign-off summary scripts. `.ci/run` installs what it needs and calls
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
| `make top-eco` | the top's repair after routing in two rounds: edit sessions at SS, TT and FF, then the whole design routed again in detail on the routing stage's guides |
| `make top-fix` | the signal nets named by the last routing markers of the repaired top, routed again; outside the chain since the final ECO reads the repair's database, and last run in the build of record (commit 621743d) |
| `make top-final-eco` | the final ECO on the repaired top: the grid's stacks with split cuts, slow drivers and the far loads of slow nets, late partition inputs, SLVT and repeaters on failing setup paths, and the whole design routed again on its guides; then, on its own wires, hold at SS, delay stages at the taps, loads moved ahead of hold cells that they do not need, late partition inputs and their launching registers, and repeaters on the long wires of setup paths under 0 ps, with the whole design routed again after such edits and `clk_root` and the repeaters' long nets on guides of their own on M6 and M7; the fill stage reads its database |
| `make scan-in-proof` | proves on the routed netlists that every `scan_in` reaches only SI pins, which the functional constraints' exception needs |
| `make mutant-proof` | proves the window entry's surviving reset mutant equivalent (`make mutant-proof-fail` shows it failing where it must) |
| `make signoff` | every level rebuilt and signed off, and the project's scripts, with one summary |
| `make handoff` | the hand-off views of every level with a manifest (`HANDOFF_DRAFT=1` ships them with the misses listed); `make handoff-fail` shows it failing |
| `make track-budget` | nets across each region of the placed top against its tracks at 70% |
| `make top-bumps` | the IR-drop sources of the top's sign-off configuration, from its grid |
| `make top-htree-layers` | the routed H-tree's wire on each layer, failing on a trunk off M6 and M7 |
| `make targets LEVEL=...` | hold-cell share, SLVT share, utilization and channel widths of a database |
| `make flat-timing`, `make clock-insertion` | setup, hold and clock insertion across the levels, on the sign-off runs' netlists and parasitics |
| `make reset-sim` | the four-state reset simulation in Icarus |
| `make gds-fail`, `make targets-fail-top`, `make track-budget-fail` | the GDS merge check, the top's targets and the track budget failing on bad inputs (need the built top) |

`designs/*.json` are generated by `scripts/write_designs.py` from the RTL list
and kept in the repository for the sign-off tool.

## Tools

| tool | used for |
|---|---|
| `signoff` (the machine's sign-off command) | every sign-off check; only SIGNOFF PASS signs the design off |
| Yosys with `read_slang` | synthesis |
| OpenROAD | floorplan, clock tree, routing, repair, fill, extraction and the views |
| Verilator | the testbench |
| KLayout (Python module) | GDS streaming and layout pictures |
| Icarus Verilog 13 | the four-state reset simulation |
| OpenSTA (`sta`) | flat timing across the levels and the flat netlist check |
| SBY with Yices | the mutant proof |
| Python 3.11, pytest | reference model and project checks |
| rumur | the Murphi models (`make model`) |
| the ASAP7 kit in `$FLOW_HOME/platforms/asap7` | cells, SRAM views, technology |
