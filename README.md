# Pipal-TBU

Pipal-TBU is a translation buffer unit for one die-to-die port of a compute
chiplet. It translates the AR and AW address channels of two AXI4 ports from
48-bit virtual to 40-bit physical addresses, caches 4,096 translations of
4 KB pages in four banks of SRAM, sends misses over a 256-bit credited link
to the SMMU on the I/O die, and remaps each 6-bit AXI ID to a 7-bit ID while
its transactions are in flight. It is one flat block, `pipal_tbu`, on ASAP7
at 900 MHz, with nine SRAMs and a register port on its own 100 MHz clock.

![Routed layout](doc/layout.png)

The picture is run 17's final GDS (`runs/r17_routed_repair.rst`, commit 7d5d8eb),
drawn by `make layout-picture` (`scripts/gds_image.py`): M5 to M7, the
nine SRAMs in blue along the south edge (the kit's SRAMs have no layout, so
their outlines come from their LEFs) and the block's pins in red on the
north and west edges.

## Status

The design is **not signed off** yet. Run 17 (`runs/r17_routed_repair.rst`)
repaired run 16's routed layout twice on its own extraction (`make
eco-a0`), and the A0 final stage now reads that repaired layout. The whole
sign-off run on it (commit 7d5d8eb, `-j 8`) passed `slack` and
`electrical` for the first time: every setup and hold check at SS, TT and
FF in both modes, and every data pin at or under 120 ps (the worst at
115.2 ps, at SS). Those two checks report FAIL only because their rows in
`signoff/pending` had nothing left under them, and the rows are now
removed. That run also passed lock, size, design, structure, equiv, bench,
coverage, placement, gatesim, crossings, drc, mutants, grid, lvs,
parasitics, corners, macros and power; the checks that had not reported when this README
was written are listed in the run record. `make own-checks` passed on the
same layout with the command's parasitics, the clock report among them (no
clock-tree pin over 120 ps, skew of `clk` 70.0 ps at SS). Shift timing with
`scan_en` free still fails hold at SS by 17.1 ps, on `scan_en` paths into
gated flops. Revision B0 has not been built again from run 17's final
database.

Run 17's first repair read the extraction alone, so the nets that the
resizer changed had no parasitics, and their new routes lost 13 ps; the
stage now estimates every net first and reads the extraction over the
estimates. A second repair with 10 ps more setup margin brought the
extracted layout to +11.0 ps at SS on the flow's own extraction.

After run 14, a review of the register-port change found two faults of the
RTL (Q1 and Q3 in `doc/design_review.rst`): a context rewritten through a
disable could keep a translation of its old stream, and a core reset just
after an acknowledge could end a read with the wrong data. Both are fixed,
so run 14's layout is not of the current RTL. The fixes moved a fabric
pin's path into channel 3's class register to -85.0 ps placed; per-channel
copies of the class, of `ltr_block` and of a miss-queue flop bring the
placement back to -44.5 ps with ideal clocks
(`runs/r15_register_port_review.rst`). Run 16 routed that RTL, with the
placement repair's wire scaled to run 14's extraction (1.4 times the
resistance and 1.15 times the capacitance of the platform's estimate),
which cut the slew misses on the global routes from 7,981 to 435.

* **RTL.** The park handshake between the egress units and the miss queue
  is redesigned so that no cycle crosses between the two units more than
  once (design review item A5, `runs/r12_park_handshake.rst`). Placed with
  ideal clocks it misses setup at SS by 0.7 ps, against -205 ps for the
  frozen RTL. Every bench run, coverage and the mutant check pass. Its two
  reviews left P1 to P7 in `doc/design_review.rst`. P1 to P4 proved to be
  faults of the specification's wording, not of the RTL, and carry new
  simulation assertions. So are P5 (back-to-back hits) and P6 (equal
  latency of the epoch reports), now covered by a back-to-back part of
  `+test=latency`, a hand-off part of `+test=inval` and two assertions,
  and P7 corrects the interface's ordering rule.
* **Clock trees.** The clock stage drives every register through one
  cluster cell, gated or not, with clock gates sized and copied per
  cluster, a two-stage BUFx16f trunk and double spacing on trunk and
  branch nets (`runs/r10_clock_tree.rst`). On one placed database it cut
  the hold buffers from 8,666 to 3,590 and the skew at SS from 87.6 to
  51.9 ps, on the placement estimate.
* **Routing.** Global routing steers the worst tenth of the nets by
  resistance, and on the frozen RTL it read -198.0 ps at SS against
  -267.5 ps on the placement estimate (`runs/r11_resistance_aware_routes.rst`).
* **Together** (run 12e, the park handshake with the new clock stage, at
  four threads): after the tree and repair only one group failed, the
  register port's write of a context into the ingress class registers, at
  -173.2 ps (-196.2 ps on the global routes), with 2,784 hold buffers.
* **Register port.** The context table now raises the hold of a written
  context from its own register, one edge after the access cycle, and the
  register port's read data starts from a registered decode (design review
  item A6, `runs/r13_register_port_hold.rst`). With both RTL changes the
  placement reads -32.8 ps at SS with ideal clocks, and +2.3 ps after the
  tree and repair on the placement estimate (run 13d). Run 14 routed this
  RTL.
* **Revision B0** has its ECO stage (`flow/eco.tcl`), constraints,
  configuration (`signoff/pipal_tbu_b0.toml`) and own checks, each check
  seen to fail on a broken copy. The A0 repairs work to B0's 90 ps
  transition limit (`constraints/flow_margins.sdc`), so on run 16 the B0
  repair changed about 400 cells: 311 buffers, 76 resized cells and +0.5 ps
  of setup at SS. The stage now reads an extraction written by a session of
  its own, since extraction in the repair's session dropped the router's
  patches and gave the millions of routing violations of run 14's attempts.
  Its route of the changed nets got past a pin without an access point
  (DRT-1231) by routing that net again, and ended clean after eight passes
  in 47 minutes. Extracted again, the B0 layout reads -2.7 ps of setup at
  SS, +1.3 ps of hold at FF and 88 pins over 90 ps, so B0 is not closed,
  and its sign-off has not run (`runs/r16_routed_class_copies.rst`). That
  repair did not yet estimate the nets that it changed (fixed in run 17),
  and run 17 has replaced its start, so B0 is to be built again.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Die area (locked goal) | 55,900 to 56,100 um2 | 56,015 um2 (core 293.76 x 183.60 um, fixed) | floorplan stage, commit 799e1c8 |
| Placed setup WNS at SS, ideal clock (aim of the placement stage) | >= -0.055 ns | -0.0328 ns (TNS -0.14 ns) | run 13c, commit 8378d54 with the park handshake (`runs/r13_register_port_hold.rst`) |
| Setup at SS after the tree and repair, placement estimate (aim) | slack >= 0 | +2.3 ps | run 13d, same RTL, four threads |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | +11.0 ps at SS in func mode (TT +179.4 ps, FF +266.3 ps), met in both modes at every corner | sign-off `slack` on run 17, commit 7d5d8eb |
| Hold at SS and FF, 5 ps (A0), 10 ps (B0) | slack >= 0 | A0 met at SS, TT and FF in both modes, worst +7.1 ps at FF; B0 not measured on a current B0 layout | sign-off `slack` on run 17, commit 7d5d8eb |
| Data-net transition | 120 ps (A0), 90 ps (B0) | A0: every pin at or under 120 ps, worst 115.2 ps at SS (a link clock gate's scan enable), no capacitance miss; B0 not measured on a current B0 layout | sign-off `electrical` on run 17, commit 7d5d8eb |
| Register clock-pin slew at TT (sign-off `clocks`) | 60 ps | 79.2 ps, 9 of 22,206 pins over (run 14 was stopped before `clocks` reported) | sign-off `clocks` on run 08 |
| Port registers within 5% of the period of their mean clock arrival (sign-off `clocks`) | 55.6 ps | 66.8 ps at SS, 111 of 1,575 clk port registers over | sign-off `clocks` on run 08 |
| Clock trees at SS on the extracted layout (own clock report) | every tree pin <= 120 ps | `clk`: insertion 327.2 to 397.2 ps, skew 70.0 ps, worst tree pin 64.0 ps; `cfg_clk` skew 3.7 ps | `make own-checks` on run 17, commit 7d5d8eb, with the sign-off run's parasitics |
| Sustained hit throughput | >= 2.0 per cycle | 3.671 per cycle | bench `+test=workload`, commit 8698ac5 |
| Uncontended hit latency | <= 7 cycles | 7 cycles, single and back-to-back hits | bench `+test=latency`, commit 9a904b1 |
| Miss rate at MISS_DEPTH 16, 200-cycle round trip | one page per 14 cycles (7 at depth 32, scaled) | one page per 13.44 cycles | bench `+test=misses`, commit 8698ac5 |
| Line and branch coverage | >= 90% | lines 100%, branches 99.8% | sign-off `coverage`, commit 8698ac5 |
| Size (sign-off `size` check) | at most 144,000 cells | 139,709 cells synthesized, `size` passed | sign-off `size` on run 14, commit c85f3d3 |
| SLVT share of cells | <= 32% | 11.70% (21,640 of 185,011 cells) | `make layout-measures` on the run 17 final database, commit 7d5d8eb |
| Hold buffers in B0 | < 10% of cell area | A0: 2,441 hold buffers, 0.72% of the cell area; B0 not built from run 17 (run 16's B0 added 7) | `make layout-measures` on the run 17 final database |
| Static IR drop per rail | <= 2% | VDD 1.03%, VSS 1.04% (7.3 mV), ideal supplies on the M9 pins | sign-off `ir` on run 08 |
| Design rules (sign-off `drc`) | no marker outside the rules that stock blocks break | none; 70,987 markers in 18 stock rules on 114 of 570 windows | sign-off `drc` on run 17, commit 7d5d8eb |

Figures of run 08 are of the frozen RTL, routed without the repair with
the global routes. Rows that name run 08 give figures that neither run 14's
nor run 17's sign-off run had reported when they were written.

## RTL freeze

The RTL was frozen at commit 4e9f015, the RTL of run 08. A later change to
`rtl/` needs a reason from a report, a review finding or a failing test, and
its commit message names that reason. The park handshake (A5) changed after
the freeze for the setup misses of run 08's `slack` check. CI runs the
sign-off command's coverage check beside the bench and the mutant check.

## Tools

The project needs these tools, installed as on the `chip` machine:

* `signoff`, the sign-off command, which runs every check of the block
  (configured in `signoff/pipal_tbu.toml`, with the specification's limits in
  `signoff/pipal_tbu.limits.toml`);
* OpenROAD-flow-scripts (synthesis) and OpenROAD (the project's own stages);
* Yosys with `read_slang`, Verilator and Icarus Verilog;
* SymbiYosys with Yices, for `make mutant-proofs`;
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
| `make cts`, `make chains`, `make repair`, `make gr_repair`, `make route`, `make final` | Clock trees from cluster cells with the trunk from the west edge, scan stitching by clock leaf, setup and hold repair, global routing and repair with its parasitics, detailed routing, filler and the GDS |
| `make eco-a0` | The extraction of the routed A0 database (`flow/extract.tcl`) and three repairs on it with extracted parasitics, each rerouting only the nets that it changed (`flow/eco.tcl`): `5_4_eco`, then `5_5_eco` with 10 ps more setup margin (`constraints/eco/setup_margin.sdc`), then `5_6_eco` for the hold of `scan_en` in shift mode (`constraints/eco/scan_enable_hold.sdc`), which the final stage reads; `make final` runs them too |
| `make b0`, `make b0-checks`, `make b0-signoff` | Revision B0 from the final A0 database by the same ECO script, its own checks against its start, and its sign-off run; `make b0-checks-selftest` shows each check failing on a broken copy |
| `make signoff` | The design rebuilt to GDS and revision B0 built from the final A0 database, then the sign-off command on both configurations side by side (`SIGNOFF_CORES`, 6 by default, each), their logs in `build/signoff/pipal_tbu.log` and `pipal_tbu_b0.log`, then `make own-checks` on the A0 run's parasitics and `make b0-checks` |
| `make own-checks` | The project's own checks: scan shift through every chain, a four-state run in Icarus, utilization, SLVT and hold-buffer shares, the clock report, and shift timing with `scan_en` free at SS and FF; `make own-checks-selftest` shows each failing on a bad input |
| `make assertion-selftest` | Each patch in `tests/cases/assert_*.patch` applied to a copy of the RTL, with the bench part that it names, which must stop on the assertion that it names (about 90 s a patch) |
| `make mutant-proofs` | The proof that the miss entry states exclude each other, which answers the surviving mutant `entry_wait[6]` of the sign-off mutant check, and the same check failing on a broken copy |
| `make shift-enable-free` | Shift timing with `scan_en` free on the routed layout at SS and FF |
| `make views` | The hand-off views of A0 and B0: GDS, LEF, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF, and the SDC of each mode (integration notes, section Hand-off views); `make views-a0` and `make views-b0` build one revision |

`build/` holds every generated file. Each stage reads the database of the
stage before it, and depends on the content of its scripts, constraints and
settings (`build/hash`), not on their dates, so a new checkout beside a kept
build folder reruns only what changed. Each stage adds its wall time to
`build/pipal_tbu/logs/times.txt`.

Wall times of run 16 at eight threads (`logs/times.txt`): synthesis about
4 minutes, floorplan to scan swap 2.6, global placement 1.7, legalization
and repair 4.2, clock trees 0.8, chains 0.2, repair after the tree 6.2,
global routing 8.3 and the repair with the global routes 5.5. Detailed
routing at twelve threads took 87 minutes and 27.4 GB, the final stage and
the GDS 1 minute, and the extraction for the ECO stage 2.6 minutes. In
run 17 the two repairs on the routed layout took 74 and 52 minutes at
eight threads (32 GB at their peak, most of it the router's pin access of
the whole block), the final stage and GDS 1 minute, and `make views-a0`
16 minutes at four threads. Run 17's whole sign-off run at `-j 8` had
reported every check but clocks, ir, routing, sdc, constrained,
exceptions, levels, goals, faults and record after 90 minutes, when this
README was written; its single-threaded timing audit was still
running (`runs/r17_routed_repair.rst`).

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
