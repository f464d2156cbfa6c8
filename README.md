# Pipal-TBU

Pipal-TBU is a translation buffer unit for one die-to-die port of a compute
chiplet. It translates the AR and AW address channels of two AXI4 ports from
48-bit virtual to 40-bit physical addresses, caches 4,096 translations of
4 KB pages in four banks of SRAM, sends misses over a 256-bit credited link
to the SMMU on the I/O die, and remaps each 6-bit AXI ID to a 7-bit ID while
its transactions are in flight. It is one flat block, `pipal_tbu`, on ASAP7
at 900 MHz, with nine SRAMs and a register port on its own 100 MHz clock.

![Placed layout](doc/layout.png)

The picture is the cell density of run 07c after the clock tree, the chains
and repair (`runs/r07_registered_decisions.rst`, commit 7669d81), drawn by
`scripts/layout_image.py` from `4_3_repair.odb`, with the SRAMs along the
south edge.

## Status

The design is **not signed off**. The RTL, the testbench, the Murphi
models, the constraints and every stage of the flow to a streamed layout
exist. The RTL is frozen at commit 4e9f015 (see RTL freeze below), although
placed timing still misses.

Commit 7669d81 rebuilt the decisions on the worst placed paths so that they
start from registers (the release choice of the miss queue, the egress head
query into the trackers, ingress admission through the crossbar) and gave
each unit a reset register of its own, and commit 4e9f015 registers the
register-port read. All twelve bench runs pass with the figures unchanged,
coverage reaches 100% of lines and 99.8% of branches, and the mutant check
passes with two survivors that are equivalent by reasoning (listed in
`signoff/pending`, with no proof run).
Placed at SS, WNS went from -416 ps (run 05b) to -207 ps and TNS from
-181 ns to -9.0 ns, with 119 failing endpoints left (run 07d,
`runs/r07_registered_decisions.rst`). The worst of them cross twice between
the egress and the miss queue through the one-cycle park handshake, or run
through the miss queue's park stage. After the tree and three setup passes,
run 07c (commit 7669d81) stood at -234 ps with placement parasitics.

The last layout is run 05 (RTL of e204ef2), with one pass of detailed
routing (`runs/r05_first_layout.rst`). Its sign-off found 240 shorts in LVS,
13 failing DRC rules, setup at SS short by 552 ps, hold at FF by 8.6 ps,
9,745 pins over the 120 ps transition and 44 register clock pins over the
60 ps clock slew at TT. Run 06 took that netlist through the new repair
with the global routes (slew misses from 3,972 to 68, hold +18.6 ps at SS
and +9.7 ps at FF) and four passes of detailed routing (48,935, 9,242, 7,599
and 414 violations), and a trial of the new clock leaf split took the clock
pins over 60 ps at TT from 82 to 1 in the placement estimate
(`runs/r06_routes_and_tree.rst`). No layout of the current RTL has been
routed yet. Open items stand in `signoff/pending`, the project's own checks
among them.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Placed setup WNS at SS, ideal clock (aim of the placement stage) | >= -0.055 ns | -0.207 ns (119 endpoints, TNS -9.0 ns) | run 07d, commit 4e9f015 (`runs/r07_registered_decisions.rst`) |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | -0.552 ns (5,800 endpoints), no setup repair | sign-off `slack` on the extracted run 05 layout, commit e204ef2 |
| Hold at SS and FF, 5 ps (A0), 10 ps (B0) | slack >= 0 | -8.6 ps at FF (11 endpoints) | sign-off `slack` on the extracted run 05 layout, commit e204ef2 |
| Data-net transition | 120 ps (A0), 90 ps (B0) | 9,745 pins over at SS, worst 758 ps | sign-off `electrical` on the extracted run 05 layout, commit e204ef2 |
| Register clock-pin slew at TT (sign-off `clocks`) | 60 ps | 103 ps at 44 of 21,433 pins | sign-off `clocks` on the extracted run 05 layout, commit e204ef2 |
| Sustained hit throughput | >= 2.0 per cycle | 3.671 per cycle | bench `+test=workload`, commit 4e9f015 |
| Uncontended hit latency | <= 7 cycles | 7 cycles | bench `+test=latency`, commit 4e9f015 |
| Miss rate at MISS_DEPTH 16, 200-cycle round trip | one page per 14 cycles (7 at depth 32, scaled) | one page per 13.31 cycles | bench `+test=misses`, commit 4e9f015 |
| Line and branch coverage | >= 90% | lines 100% (1,796 of 1,796), branches 99.8% (515 of 516) | sign-off `coverage`, commit 4e9f015 |
| Size (sign-off `size` check) | at most 144,000 cells | 134,116 cells | synthesis of commit 7669d81 (run 07b) |
| SLVT share of cells | <= 32% | 14.42% (20,788 of 144,196 cells) | `make layout-measures` on the run 05 final database |
| Hold buffers in B0 | < 10% of cell area | B0 not built (A0: 7,758 hold buffers, 2.80% of cell area) | `make layout-measures` on the run 05 final database |
| Static IR drop per rail | <= 2% | not run yet | |

The layout figures (SLVT share, hold buffers) are of run 05, whose RTL is
older than the current one.

## RTL freeze

The RTL is frozen at commit 4e9f015, the RTL of run 08. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test, and
its commit message names that reason. CI runs the sign-off command's
coverage check beside the bench and the mutant check. The setup misses of
run 08 are such reasons.

## Tools

The project needs these tools, installed as on the `chip` machine:

* `signoff`, the sign-off command, which runs every check of the block
  (configured in `signoff/pipal_tbu.toml`, with the specification's limits in
  `signoff/pipal_tbu.limits.toml`);
* OpenROAD-flow-scripts (synthesis) and OpenROAD (the project's own stages);
* Yosys with `read_slang`, Verilator and Icarus Verilog;
* rumur, for `make model` (Debian package `rumur`);
* Python 3 with pytest, for the reference model's tests.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs, in two halves side by side: the sign-off command's lock, design, bench, coverage and mutant checks on the RTL with the reference model's tests, and the flow through global placement with its floorplan check and the early sign-off of the placed database |
| `make synth` | Synthesis with OpenROAD-flow-scripts into `build/pipal_tbu/synth` |
| `make place` | Floorplan, macros, taps, power grid, pins, scan flop swap and placement, one database a stage |
| `make check-floorplan` | The placed design against the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make model` | The two Murphi models, outside CI (a few minutes each) |
| `make cts`, `make chains`, `make repair`, `make gr_repair`, `make route`, `make final` | Clock trees with the leaf split, scan stitching by clock leaf, setup and hold repair, global routing and repair with its parasitics, detailed routing, filler and the GDS |
| `make signoff` | The design rebuilt to GDS, the whole sign-off run, then `make own-checks` |
| `make own-checks` | The project's own checks: scan shift through every chain, a four-state run in Icarus, utilization, SLVT and hold-buffer shares, and the clock report; `make own-checks-selftest` shows each failing on a bad input |
| `make shift-enable-free` | Shift timing with `scan_en` free on the routed layout at SS and FF |

`build/` holds every generated file. Each stage reads the database of the
stage before it.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `pipal_tbu.sv` is the top level |
| `tb/` | The self-checking testbench and the SRAM simulation models |
| `model/` | The Murphi models and the Python reference model |
| `tests/` | Tests of the reference model, the scan and four-state benches, and the bad inputs of the own checks (`tests/cases/`) |
| `constraints/` | SDC of the `func` and `shift` modes, and the flow's own SDC |
| `flow/` | Synthesis settings and the project's Tcl stages |
| `scripts/` | The floorplan check, the layout picture and the own checks |
| `signoff/` | The sign-off configuration, limits and open items |
| `doc/` | Specification, interface, integration notes, design review, model checking |
| `runs/` | The table of runs and a record of each run that decided something |
