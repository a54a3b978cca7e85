# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-5.png)

The picture is the final layout of run `route-5` (macros red, standard cells
blue, clock gates green, fill and taps grey), drawn by `flow/layout_picture.py`
from the final DEF. The transaction layer's link controller sits in the notch
at the northeast corner.

## Release 1.0

Release 1.0 is the commit that carries this README. Its frozen layout was built
by `make final` with the flow of commit ee8a270 (runs `global-route-7`,
`route-5`) and judged by `signoff-2`. Later commits change documents, tests,
checks and the ECO scripts, not the frozen flow's stages.

**The release is not signed off.** `signoff run signoff/lpcb.toml` ends
SIGNOFF OPEN: 24 checks pass, and four stand in signoff/pending with their
figures. Hold misses by 7.4 ps at FF at 4 endpoints. 31 pins exceed the slew
limit at SS and 10 at FF. Port skew is 98.9 ps against 58.8 ps at 14 of
1,560 port registers, and clock slew 72.4 ps against 60 ps at 5 clock pins.
Sign-off's VSS drop is 3.61%, a tool row explained below. Among the project's
own checks, the `clk` spread misses its 120 ps budget. The ECO version
(the late credit change) is specified, reviewed, model-checked and verified
in simulation, and `make eco-final` builds it on the frozen routed database
(49 spares reused, 46 cells added, 17 removed, 185 nets rerouted, runs
`route-eco-3`). Its sign-off run `signoff-eco-1` fails: setup misses by
89.8 ps at SS on 6 endpoints of the new logic, which the ECO stage does not
repair after extraction, and its spliced routing has 78 corner-spacing
markers on M2 and M3 that the windowed router did not see, besides the frozen
version's hold, slew and clock misses. A repair stage that adds cells and
routes the whole die again, with clock edits for the port skew and clock
slew misses, was run on `route-5` and did not converge: after four passes the
router stood at 4,809 violations, most of them M1 and M2 spacing that did not
fall, and two pins without access points had restarted it (`route-6`). Its
fixes therefore have no signed-off figure. `signoff run --release` was not
run, because neither configuration ends SIGNOFF PASS.

## Targets and results

Figures for the frozen version are from `signoff-2` and `make own-checks` on
the layout of `route-5` (flow of commit ee8a270); runs/signoff.csv holds the
recorded figures. ECO figures are from the ECO copy under build/eco.

| target | specification | frozen version | run | ECO version | run |
|---|---|---|---|---|---|
| clock | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | setup passes at every corner, worst +4.5 ps at SS | `signoff-2` | -89.8 ps at SS at 6 endpoints (into `u_merge.first_half_partial`): **not met** | `signoff-eco-1` |
| hold | no negative slack | -7.4 ps at FF in both modes at 4 endpoints (16.4 ps in all): **not met**; TT passes | `signoff-2` | -9.5 ps at FF at 3 endpoints: **not met** | `signoff-eco-1` |
| slew, capacitance | Liberty's limits | 31 pins over slew at SS and 10 at FF, none over capacitance: **not met** | `signoff-2` | 43 pins over slew at SS and 10 at FF, 1 over capacitance (an ECO gate, 27.7 fF against 23.0): **not met** | `signoff-eco-1` |
| clock quality | sign-off's clock slew and port skew | port skew 98.9 ps against 58.8 at 14 of 1,560 port registers, clock slew 72.4 ps against 60 at 5 pins: **not met** | `signoff-2` | no routed database | |
| routing, DRC, LVS | no marker, no open or short | pass; the router ended with 0 violations | `route-5`, `signoff-2` | LVS passes; every routing window ended with 0 violations, but the spliced layout has 78 corner-spacing markers (M2, M3) and 14 M3.S.6 DRC errors: **not met** | `route-eco-3`, `signoff-eco-1` |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-2` | equivalence with the resynthesized patched RTL, structure and crossings pass | `signoff-eco-1` |
| power | at the workload | 133.5 mW, about 110 mW of it the macros as sign-off takes them | `signoff-2` | not run | |
| static IR drop | at most 3% per rail, from the bump sites, macros at 1.5 and 2.5 mW | signoff: VDD 2.07%, VSS 3.61% with the macros at Liberty's power plus those figures (tool row); own check at the required macro power: VDD 1.36%, VSS 1.70% | `signoff-2`, `make check-ir` | not run | |
| write throughput | at most 2.0 cycles per line | 2.000 (B latency 150, R latency 96) | bench `test=workload` | 2.000 | `eco-bench-1` |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | bench `test=workload`, `test=tag_bound` | 2.000 | `eco-bench-1` |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6 | `eco-bench-1` |
| partial-write credit | returned once the bytes are in the line buffer (ECO) | not applicable | | every schedule of `test=credits` and the credit ledger in every run pass; rows E1 to E8, E10 and E11 of the change review passed | `eco-bench-2` |
| cells | about 48,000 placed | 58,730 before the tree (120 spares included); 65,129 routed, with 104 delay cells at the tree and 1,144 at global routing | `global-route-7`, `route-5` | 49 spares reused, 46 cells and 2 delay cells added, 17 removed, no unchanged cell moved | `route-eco-3` |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 59.2% of the L routed (ceiling 62%); no wire, via or cell in the notch | `route-5`, `make check-layout` | same outline, pins and macros by construction | |
| SLVT share | at most 25% of cells | 2.6% | `make check-layout` on `route-5` | | |
| clock spread and insertion | 120 ps and 500 ps per clock (Specification, Budgets) | `clk` registers 140.6 ps, every clock pin 217.1 ps, latest 494.9 ps at SS: spread **not met**; `hclk` 15.8 ps and 163.1 ps | `make check-layout` on `route-5` | | |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass; mutants 29 of 30 | `signoff-2` | pass: 12 of 12 runs, lines 100%, branches 99.5%, mutants 29 of 30 | `eco-bench-2` |
| scan | 16 chains, 0 to 14 within 10% | 881 or 882 flops on `clk`, 88 on `hclk`; every chain shifts at its length on the final netlist | `make scan-shift` on `route-5` | | |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | | |
| hand-off views | GDS, netlist, SDC, LEF, Liberty, SPEF, each read back | written and read back | `views-1`, `make views` on `route-5` | written and read back | `make views VIEWS_VERSION=eco` |

The IR row is a tool item: `signoff` adds the [power.macro_mw] figures to each
register file's own Liberty power, so it takes each 64x64 macro at about
6.1 mW and each 128x64 at about 7.3 mW where the requirements take them at 1.5
and 2.5 mW. Three grid changes, each recorded in runs/grid-1.rst, took
sign-off's figure from 3.62% and 6.13% to 2.07% and 3.61%, and `make check-ir`
at the required figures passes. The design is flat, so flat timing across a
hierarchy does not apply. One line every two cycles is sustained up to an R
latency of 102 cycles and a B latency of 248 cycles at the pins, because 64
tags bound a read's round trip.

## RTL freeze and outline

The RTL was frozen at commit 1cec849. The outline was computed from that
pass's scan-inserted netlist at the floorplan, 8,573 um2 of cells and 4,167
um2 of macros at 52% of the L, and is fixed in `flow/settings.tcl`:

| figure | value |
|---|---|
| bounding box | 181.44 um x 181.44 um, 32,920.5 um2 |
| notch (northeast corner) | 90.72 um x 90.72 um |
| L | 24,690.3 um2 |
| starting utilization of the L | 51.6% |

After the freeze, an RTL change names its reason in its commit. Two have been
made: the drain FIFO write was staged one cycle (commit 6181798), because the
FIFO's entries held the worst setup path at global routing
(`runs/global-route-2.rst`), and each merge line's age became a register of
its own (commit 227b23a), because synthesis had packed the ages into wide
words that `signoff`'s RTL comparison could not match. The same commit runs
synthesis with `-nofsm`, so that state machines keep their RTL encoding, and
the second pass's netlist matches the RTL in `signoff`'s comparison.

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/lpcb.toml --only lock,design,bench,coverage,mutants`,
the flow through global placement with its own checks (unconstrained
endpoints, constraints that match nothing, illegal macros, unconnected
supplies), `flow/check_floorplan.tcl` on the placed database and `signoff run
--early` on it.

    make signoff

builds everything from the sources to the GDS (`make final`), runs `signoff
run signoff/lpcb.toml` (every check, both modes, both corners) and the
project's own checks (`make own-checks`), then builds the ECO version on the
frozen database (`make eco-final`), runs `signoff run signoff/lpcb_eco.toml`
and the own checks on it (`make own-checks OWN_VERSION=eco`), and writes the
hand-off views of both (`make views VIEWS_VERSION=frozen` and `eco`). Every
part runs, and the target fails if any part failed. On 12 threads, the third
pass took about 25 minutes to the tree, 14 minutes of global routing and 90 of
detailed routing (`route-5`), and the sign-off run 17 minutes on 10 cores.
`make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| `make four-state` | Icarus run from reset in which no control output is unknown |
| `make scan-shift` | shifts every chain at its exact length on the scan-inserted netlist (`SCAN_DB`) |
| `make check-layout` | `flow/check_floorplan.tcl` (outline, utilization of the L, keep-outs, macro orientation, pin sides and order, routing layers, chains) and `flow/check_layout.tcl` (SLVT share, clock spread and insertion delay for each clock at each corner) on the final database |
| `make check-ir` | `flow/check_ir.tcl`: static drop on VDD and VSS fed at the bump sites, with each 64x64 macro at 1.5 mW, each 128x64 macro at 2.5 mW and the logic at the sign-off workload's power (read from the sign-off run's `power/instances.tsv`) |

Their misses stand in signoff/pending under keys without a colon. Other
targets: `make bench` (the eleven testbench runs), `make model` (the two Murphi
models and the ECO message model, outside CI; needs rumur), the flow stages
`make synth`, `floorplan`, `gplace`, `place`, `cts`, `groute`, `droute`,
three rounds of repair on the routed database (`repair`, `reroute`,
`repair2`, `reroute2`, `repair3`, `reroute3`) and `final` (database, DEF,
netlists, SPEF and GDS), and `make views`. Each repair round
(`flow/repair_routed.tcl`) reads the extracted routed database, makes the
round's named edits (`flow/repair_edits_N.tcl`), runs electrical, hold and
SLVT repair, legalizes with every unchanged cell locked and writes the
database before detailed routing; its reroute stage (`flow/reroute.tcl`)
routes the whole die from those wires, extracts, fills and checks. A router
stop on a pin without an access point (DRT-1231) releases that pin's net and
starts the stage again from the written database.

The ECO version is built from patches. `make eco-source` applies eco/*.patch to
a copy of rtl/, tests/, model/ and models/ under build/eco/src, `make
eco-bench` and `make eco-function` test it, `make eco-synth` and `make
eco-edit` resynthesize it and generate the netlist edit, and `make eco-final`
applies that edit to the frozen routed database with the same two stages
(`flow/repair_routed.tcl` with the edit in place of the named edits, and a
repair kept to the edit's cells and nets, then `flow/reroute.tcl`).

## Tools

The project needs the installed `signoff` command, which is its sign-off
(`signoff help`), together with Yosys (with read_slang), OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing from the platform is copied
into the repository.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| models/ | the project's own models of the register-file macros, and a clock-gate model for local simulation |
| tests/ | self-checking testbench and transaction-level reference model |
| model/ | Murphi models of the merge protocol and pipeline |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | Tcl flow driven by make |
| signoff/ | sign-off configuration, locked limits and the pending list |
| doc/ | specification, interface, integration notes, design review, model check |
| runs/ | run table and records |
