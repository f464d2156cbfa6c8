# Pipal-TBU

Pipal-TBU is a translation buffer unit for one die-to-die port of a compute
chiplet. It translates the AR and AW address channels of two AXI4 ports from
48-bit virtual to 40-bit physical addresses, caches 4,096 translations of
4 KB pages in four banks of SRAM, sends misses over a 256-bit credited link
to the SMMU on the I/O die, and remaps each 6-bit AXI ID to a 7-bit ID while
its transactions are in flight. It is one flat block, `pipal_tbu`, on ASAP7
at 900 MHz, with nine SRAMs and a register port on its own 100 MHz clock.

![Routed layout](doc/layout.png)

The picture is run 16's final GDS (`runs/r16_routed_class_copies.rst`),
drawn by `make layout-picture` (`scripts/gds_image.py`): M5 to M7, the
nine SRAMs in blue along the south edge (the kit's SRAMs have no layout, so
their outlines come from their LEFs) and the block's pins in red on the
north and west edges.

## Status

The design is **not signed off**. Run 16 (`runs/r16_routed_class_copies.rst`)
routed the current RTL to GDS with no routing violation. The sign-off
command has not run on it yet. Extracted with the kit's rules in the ECO
stage, it reads -27.4 ps of setup at SS and 301 pins over B0's 90 ps
transition limit, against +8.5 ps and none on its global routes. The repair
on the routed database brings it to +0.5 ps with 18 pins over 90 ps by
about 400 changed cells, and the stage now routes such changes clean (see
below), but the A0 final database does not take that repair yet.

The last sign-off run is run 14's, on the RTL before the fixes below. It
passed every check that reported except four: setup at SS missed by
26.4 ps on 20 endpoints in the miss queue, 12 scan-enable pins of one net
reached 128 ps against the 120 ps transition limit, `rtl` is open, and
`drc` failed only on a stale pending row (the deck finds nothing outside
the rules that stock blocks break). Every hold check passed at SS, TT and
FF in both modes. That run was stopped after 88 minutes for memory, before
routing, power, ir, clocks, sdc, constrained, exceptions and goals had
reported.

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
  and its sign-off has not run (`runs/r16_routed_class_copies.rst`).

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Die area (locked goal) | 55,900 to 56,100 um2 | 56,015 um2 (core 293.76 x 183.60 um, fixed) | floorplan stage, commit 799e1c8 |
| Placed setup WNS at SS, ideal clock (aim of the placement stage) | >= -0.055 ns | -0.0328 ns (TNS -0.14 ns) | run 13c, commit 8378d54 with the park handshake (`runs/r13_register_port_hold.rst`) |
| Setup at SS after the tree and repair, placement estimate (aim) | slack >= 0 | +2.3 ps | run 13d, same RTL, four threads |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 33 ps uncertainty | slack >= 0 | -26.4 ps (20 of 52,517 endpoints, -0.21 ns in all), met at TT and FF | sign-off `slack` on run 14, commit c85f3d3 |
| Setup at SS on run 16's routed layout, the ECO stage's extraction (not the sign-off command) | slack >= 0 | -27.4 ps, +8.5 ps on the global routes | run 16d, commit 2ca10e3 |
| Hold at SS and FF, 5 ps (A0), 10 ps (B0) | slack >= 0 | A0 met at SS, TT and FF in both modes | sign-off `slack` on run 14, commit c85f3d3 |
| Data-net transition | 120 ps (A0), 90 ps (B0) | A0: 12 scan-enable pins over at SS (worst 128.2 ps), 2 at TT and FF | sign-off `electrical` on run 14, commit c85f3d3 |
| Register clock-pin slew at TT (sign-off `clocks`) | 60 ps | 79.2 ps, 9 of 22,206 pins over (run 14 was stopped before `clocks` reported) | sign-off `clocks` on run 08 |
| Port registers within 5% of the period of their mean clock arrival (sign-off `clocks`) | 55.6 ps | 66.8 ps at SS, 111 of 1,575 clk port registers over | sign-off `clocks` on run 08 |
| Sustained hit throughput | >= 2.0 per cycle | 3.671 per cycle | bench `+test=workload`, commit 8698ac5 |
| Uncontended hit latency | <= 7 cycles | 7 cycles, single and back-to-back hits | bench `+test=latency`, commit 9a904b1 |
| Miss rate at MISS_DEPTH 16, 200-cycle round trip | one page per 14 cycles (7 at depth 32, scaled) | one page per 13.44 cycles | bench `+test=misses`, commit 8698ac5 |
| Line and branch coverage | >= 90% | lines 100%, branches 99.8% | sign-off `coverage`, commit 8698ac5 |
| Size (sign-off `size` check) | at most 144,000 cells | 139,709 cells synthesized, `size` passed | sign-off `size` on run 14, commit c85f3d3 |
| SLVT share of cells | <= 32% | 11.42% | `make layout-measures` on the run 08 final database |
| Hold buffers in B0 | < 10% of cell area | 7 hold buffers added by the B0 ECO on run 16 (share of cell area not measured; A0 run 08: 2.85%) | B0 ECO report, run 16 |
| Static IR drop per rail | <= 2% | VDD 1.03%, VSS 1.04% (7.3 mV), ideal supplies on the M9 pins | sign-off `ir` on run 08 |
| Design rules (sign-off `drc`) | no marker outside the rules that stock blocks break | none; 71,268 markers in 18 stock rules on 114 of 570 windows | sign-off `drc` on run 14, commit c85f3d3 |

Figures of run 08 are of the frozen RTL, routed without the repair with
the global routes. Run 14's sign-off run stopped before its clocks and ir
checks, so those rows still give run 08's figures.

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
| `make eco-a0` | The repair on the routed A0 database with extracted parasitics, rerouting only the changed nets (`flow/eco.tcl`; its routing step has not yet completed on a routed database) |
| `make b0`, `make b0-checks`, `make b0-signoff` | Revision B0 from the final A0 database by the same ECO script, its own checks against its start, and its sign-off run; `make b0-checks-selftest` shows each check failing on a broken copy |
| `make signoff` | The design rebuilt to GDS, the whole sign-off run, `make own-checks`, then revision B0 from the final A0 database with its own sign-off run and checks (`make b0-signoff`) |
| `make own-checks` | The project's own checks: scan shift through every chain, a four-state run in Icarus, utilization, SLVT and hold-buffer shares, and the clock report; `make own-checks-selftest` shows each failing on a bad input |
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
the GDS 1 minute, and the extraction for the ECO stage 2.6 minutes. Run
14's whole sign-off run at `-j 8` had not ended after 88 minutes, when it
was stopped (`runs/r14_routed_layout.rst`), so a full run takes longer than
that.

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
