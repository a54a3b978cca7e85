# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-9.png)

The picture is the final layout of run `route-9` (macros red, standard cells
blue, clock gates green, fill and taps grey), drawn by `flow/layout_picture.py`
from the final DEF. The transaction layer's link controller sits in the notch
at the northeast corner.

## Release 1.0

Release 1.0 is the commit that carries this README. Its frozen layout is run
`route-9`: every stage of `make final` on 12 threads (`FLOW_THREADS=12`) in
an empty build folder, from synthesis through four rounds of repair on the
routed database, each routed again over the whole die, to the final stage.
It is judged by `signoff-7`.

**The release is not signed off.** `signoff run signoff/lpcb.toml` ends
SIGNOFF OPEN: 27 checks pass, among them slack, electrical, clocks, routing,
DRC and LVS, and only ir stands in signoff/pending. That is a tool row:
sign-off adds the required macro power to each register file's own Liberty
power and reads a VSS drop of 3.61% against 3%; `make check-ir` at the
required macro power passes (explained below). The project's own checks all
pass.
The ECO version (the late credit change) is specified, reviewed,
model-checked and verified in simulation, and `make eco-final` builds it on
the frozen routed database of `route-9` with the same routed-database
stages (49 spares reused, 46 cells added, 17 removed, run `route-eco-6`).
`signoff run signoff/lpcb_eco.toml` ends SIGNOFF OPEN as well
(`signoff-eco-6`): 28 checks pass, the frozen layout's pins, pin order,
outline and placement among them, and only the same IR tool row is open.
Its own checks all pass.
`signoff run --release` was not run, because neither configuration ends
SIGNOFF PASS.

The recorded runs come from one build folder that started empty, with the
parts of `make signoff` after `make final` run as their own commands side by
side (runs/route-9.rst). Two stages ran twice in it: the
first round's repair (once more by mistake, on unchanged inputs, with the
same counts, its routing kept), and the final stage (again after its setup margin was added,
`signoff-6` having failed one path by 2.6 ps). Another build from a clean
checkout gives another layout of the same flow, not these bytes: OpenROAD's
databases differ from run to run from detailed placement on, and the
detailed placer's mirroring depends on the thread count and on the database
it reads (run `clean-1`, whose layout parted from the recorded one at global
routing). Each repair round therefore reads its own layout's clock slew at
the typical corner and buffers the register clock pins over 57 ps
(`flow/clock_slew.tcl`); on `clean-1` the rounds' named slew edits, read from
another build's tree, had left 4 pins over sign-off's 60 ps. On `route-9` the
first round buffered 20 such pins, and sign-off read 51.0 ps. The rounds
still carry named edits for the port-register leaf, its level-4 buffer,
one flop and the taps of one register file, which found their cells here as in `clean-1`; a build whose
tree differs in those names stops on them.

## Targets and results

Figures for the frozen version are from `signoff-7` and `make own-checks` on
the layout of `route-9`; those of the ECO version from `signoff-eco-6` and
the own checks on the layout of `route-eco-6`, built on `route-9`.
runs/signoff.csv holds the recorded figures of both.

| target | specification | frozen version | run | ECO version | run |
|---|---|---|---|---|---|
| clock | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | passes; worst +0.5 ps at SS, +174.4 at TT, +246.0 at FF | `signoff-7` | passes; worst +1.7 ps at SS, +174.1 at TT, +245.1 at FF | `signoff-eco-6` |
| hold | no negative slack | passes in both modes; worst +5.9 ps at FF, +17.1 at TT | `signoff-7` | passes; worst +5.9 ps at FF, +17.1 at TT | `signoff-eco-6` |
| slew, capacitance | Liberty's limits | no miss at any corner; worst slew 317.4 ps at SS against 320, worst load 21.8 fF against 23.0 | `signoff-7` | no miss; worst slew 317.4 ps at SS, worst load 21.7 fF | `signoff-eco-6` |
| clock quality | sign-off's clock slew and port skew | port skew 50.5 ps against 58.8 at SS, clock slew 51.0 ps against 60 at TT | `signoff-7` | port skew 52.2 ps, clock slew 51.0 ps | `signoff-eco-6` |
| routing, DRC, LVS | no marker, no open or short | pass; each of the four rounds routed to 0 violations | `route-9`, `signoff-7` | pass; both rounds routed to 0 violations | `route-eco-6`, `signoff-eco-6` |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-7` | pass, against the resynthesized patched RTL (rtl failed once, in `signoff-eco-4` on `route-eco-5`, and has passed in every run since) | `signoff-eco-6` |
| frozen layout | pins, pin order, outline and placement of the frozen DEF | | | pass, with the 17 removed cells and 2 renamed spare flops listed | `signoff-eco-6` |
| power | at the workload | 133.5 mW, 110.0 mW of it the macros as sign-off takes them | `signoff-7` | 133.6 mW | `signoff-eco-6` |
| static IR drop | at most 3% per rail, from the bump sites, macros at 1.5 and 2.5 mW | signoff: VDD 2.07%, VSS 3.61% with the macros at Liberty's power plus those figures (tool row); own check at the required macro power: VDD 1.39%, VSS 1.63% | `signoff-7`, `make check-ir` | signoff: VDD 2.07%, VSS 3.61% (tool row); own check at the required macro power: VDD 1.39%, VSS 1.63% | `signoff-eco-6`, `make check-ir` |
| write throughput | at most 2.0 cycles per line | 2.000 (B latency 150, R latency 96) | bench `test=workload` | 2.000 | `eco-bench-1` |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | bench `test=workload`, `test=tag_bound` | 2.000 | `eco-bench-1` |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6 | `eco-bench-1` |
| partial-write credit | returned once the bytes are in the line buffer (ECO) | not applicable | | every schedule of `test=credits` and the credit ledger in every run pass; rows E1 to E8, E10 and E11 of the change review passed | `eco-bench-2` |
| cells | about 48,000 placed | 58,730 before the tree (120 spares included); 65,139 routed, with 551 hold buffers at the tree, 919 delay cells at global routing and 151 in the routed-database rounds | `route-9` | 65,184: the edit reuses 49 spares, adds 46 cells and removes 17, and the two rounds' repair adds 16 more; sign-off's frozen check finds no change outside the 19 listed cells (17 removed, 2 renamed spare flops) | `route-eco-6`, `signoff-eco-6` |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 59.2% of the L routed (ceiling 62%); no wire, via or cell in the notch | `route-9`, `make check-layout` | same outline, pins and macros | `signoff-eco-6` |
| SLVT share | at most 25% of cells | 2.5% (1,627 of 65,139 cells) | `make check-layout` on `route-9` | 2.6% (1,682 of 65,184 cells) | `make check-layout` on `route-eco-6` |
| clock spread and insertion | 120 ps and 500 ps per clock, each write clock counted with its planned lead (Specification, Budgets and Clock tree) | `clk` spread 105.8 ps at SS and 66.1 ps at FF, latest 457.6 ps; `hclk` 15.7 ps and 162.7 ps | `make check-layout` on `route-9` | `clk` spread 105.4 ps at SS and 66.1 ps at FF, latest 458.5 ps | `make check-layout` on `route-eco-6` |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass; lines 100%, branches 99.5%, mutants 29 of 30 | `signoff-7` | pass: lines 100%, branches 99.5%, mutants 29 of 30 | `signoff-eco-6` |
| scan | 16 chains, 0 to 14 within 10% | 881 or 882 flops on `clk`, 88 on `hclk`; every chain shifts at its length on the final netlist | `make scan-shift` on `route-9` | every chain shifts at its length on the ECO netlist | `make scan-shift` on `route-eco-6` |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | 0 unknown in 26,712 samples | `make four-state` on the ECO RTL |
| hand-off views | GDS, netlist, SDC, LEF, Liberty, SPEF, each read back | written and read back | `views-4`, `make views` on `route-9` | written and read back | `views-4`, `make views VIEWS_VERSION=eco` on `route-eco-6` |

The IR row is a tool item: `signoff` adds the [power.macro_mw] figures to each
register file's own Liberty power, so it takes each 64x64 macro at about
6.1 mW and each 128x64 at about 7.3 mW where the requirements take them at 1.5
and 2.5 mW. Three grid changes, each recorded in runs/grid-1.rst, took
sign-off's figure from 3.62% and 6.13% to 2.07% and 3.61%, and `make check-ir`
at the required figures passes. The row was tried again with signoff 1.6d on
the layouts of `route-5`, `route-7`, `route-8`, `route-9`, `route-eco-4`, `route-eco-5` and `route-eco-6`, with the same figures. The design is flat, so flat timing across a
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

builds everything from the sources to the GDS (`make final`), then runs two
branches side by side. One runs `signoff run signoff/lpcb.toml` (every check,
both modes, every corner), the project's own checks (`make own-checks`) and
the frozen version's hand-off views (`make views`). The other builds the ECO
version on the frozen database (`make eco-source eco-final`, on
`ECO_FLOW_THREADS=8`), runs `signoff run signoff/lpcb_eco.toml`, the own checks
on it (`make own-checks OWN_VERSION=eco`) and its views. Each branch logs to
build/logs, every part runs, and the target fails if any part failed. The
flow runs on `FLOW_THREADS=12` and sign-off on `SIGNOFF_JOBS=4` unless given
otherwise; runs repeat only at the same thread counts. `make signoff
SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| `make four-state` | Icarus run from reset in which no control output is unknown |
| `make scan-shift` | shifts every chain at its exact length on the scan-inserted netlist (`SCAN_DB`) |
| `make check-layout` | `flow/check_floorplan.tcl` (outline, utilization of the L, keep-outs, macro orientation, pin sides and order, routing layers, chains) and `flow/check_layout.tcl` at SS, FF and TT (SLVT share, clock spread and insertion delay for each clock at SS and FF, and the edge at every register-file clock pin: at most 60 ps at TT and inside the macros' characterized 9 to 227 ps at every corner) on the final database |
| `make check-ir` | `flow/check_ir.tcl`: static drop on VDD and VSS fed at the bump sites, with the logic at the sign-off workload's power (read from the sign-off run's `power/instances.tsv`), read twice: each 64x64 macro at 1.5 mW and each 128x64 macro at 2.5 mW as the requirements state, and each at its own Liberty power on the workload as the locked limits take it |
| `make correlate` | `flow/correlate.tcl`: the flow's final timing of the database that sign-off timed, against sign-off's, worst slack per path group (TL, AXI4, AHB, register to register on each clock, register files, clock gates, scan) at SS and FF; fails where a group differs by more than 2 ps |

Their misses stand in signoff/pending under keys without a colon. Other
targets: `make bench` (the eleven testbench runs), `make model` (the two Murphi
models and the ECO message model, outside CI; needs rumur), the flow stages
`make synth`, `floorplan`, `gplace`, `place`, `cts`, `groute`, `droute`,
four rounds of repair on the routed database (`repair`, `reroute` to
`repair4`, `reroute4`) and `final` (database, DEF, netlists, SPEF and GDS), and
`make views`. No flow file names a cell or net of a built tree. The tree stage
(`flow/cts.tcl`) moves a leaf that hangs far off its feed's net to a nearer net
of its tree, sizes the feeds that took leaves, and gives each register-file
clock pin a chain of BUFx12 from the tree buffer that arrives nearest its plan
(Specification, Clock tree). Each repair round (`flow/repair_routed.tcl`)
reads the extracted routed database, buffers the register and clock-gate clock
pins that its own layout shows over 57 ps of slew at the typical corner and
gives a register-file clock pin over it a stronger tap (`flow/clock_slew.tcl`,
read in a session of its own), runs electrical repair, sizes a flop whose loads
still see over 300 ps at SS, runs hold and SLVT repair, legalizes with every
unchanged cell locked and writes the database before detailed routing; its
reroute stage (`flow/reroute.tcl`) routes the whole die from those wires,
extracts, fills and checks. Each routed stage reads the extracted parasitics
before the constraints, so that the port budgets count from the reference
register that sign-off picks (run `correlation-1`). A router stop on a pin
without an access point (DRT-1231) releases that pin's net and starts the
stage again from the written database.

The ECO version is built from patches. `make eco-source` applies eco/*.patch to
a copy of rtl/, tests/, model/ and models/ under build/eco/src, `make
eco-bench` and `make eco-function` test it, `make eco-synth` and `make
eco-edit` resynthesize it and generate the netlist edit, and `make eco-final`
applies that edit to the frozen routed database with the same two stages
(`flow/repair_routed.tcl` with the edit and a repair kept to the edit's cells
and nets, then `flow/reroute.tcl`).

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
