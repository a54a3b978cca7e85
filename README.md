# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-16.png)

The picture is the final layout of run `route-16`, the frozen flow of
`clean-5` (macros red, standard cells blue, clock gates green, fill and taps
grey), drawn by `flow/layout_picture.py` from the final DEF. The transaction layer's link controller sits in the notch
at the northeast corner.

## Release 1.0

**Release 1.0 has not been made, and the block is not signed off.**

**The current RTL has no layout that meets timing.** Commit 57ad1be changed
the RTL of both versions (the address sent is taken from the window of the
decode cycle, and a waiting command is no longer held behind a held queue
head), and the spare flops became scan flops in the chains. The first layout
of it, `route-17`, missed setup by 126.1 ps after detailed routing and was
stopped in its first repair round: global placement put the command FIFO and
the line table about 100 um apart, where the Specification's floorplan puts
both around the inner corner (run `route-17`). An experiment that held the
decision's registers in an exclusive region under the corner placed them as
planned, but its global routing had not converged after an hour (run
`region-1`, not in the flow). The flow now uses that region as a seed: a first
global placement holds the registers in it, and a second one, without the
region, continues from those positions; global placement also holds `scan_en`
and `test_mode` low, whose unbuffered paths had taken the timing-driven
weights from every functional path. Global routing of the current RTL then
ended at setup -41.4 ps and hold -10.4 ps with no overflow (runs `seed-1`,
run `b2`). `route-18`, a `make final` from that global route, has not
reached the final stage (its record says how far it got), so neither version
has a layout of the new RTL, and the ECO version has not been built on it. Everything below this paragraph, the targets table included, is
of `clean-5`, which laid out the RTL of commit b6d6798 with plain spare flops.

The last clean run is `clean-5`: one `make signoff SIGNOFF_ARGS=--record`
from a fresh clone of commit b6d6798, with an empty build folder, an empty
HOME and the Makefile's default thread counts, started as one invocation with
no second detailed router beside it. It reached the frozen final database
(`route-16`) in 3 h 31 min and ended both branches after 5 h 24 min
(exit status 0). Both versions end **SIGNOFF OPEN**, with every check
passing but power and ir:

- **Frozen** (`signoff-14`): 26 checks pass. Setup +12.0 ps at SS
  (`u_merge.stage_slot[1]` to `dr_aw_addr[27]`), hold +7.2 ps at FF, no pin
  over its slew or capacitance limit, port skew 52.4 ps against 58.8, clock
  slew 53.3 ps against 60, routing, DRC and LVS clean.
- **ECO** (`signoff-eco-10`): 27 checks pass, the frozen-layout check among
  them. Setup +10.6 ps at SS (`u_ingress.dat_rd_ptr[0]` to
  `mmio_req_wdata[12]`), hold +10.0 ps at FF; the changed credit registers
  read +42.9 ps of setup at SS.
- **Power and ir stay open on their tool rows** in both (runs `power-lock-1`
  to `power-lock-6`): signoff 1.6d stops its power check on the locked zero
  register-file power, so neither power nor the drop is measured by sign-off.
  `make check-ir` stands in: VDD 1.24% and VSS 1.44% at the required macro
  power, VDD 1.91% and VSS 2.97% at the register files' Liberty power.
- Every own check passes on both final databases (`make own-checks`), and the
  views of both were written and read back.

`signoff run --release` was not run, because neither configuration ends
SIGNOFF PASS, and it cannot while power and ir stay open. For `clean-5`, that is all that was
open.

Since `clean-5`, commit bc50562 runs placement's mirroring in a process of its
own, because in the stage's process it did not repeat from run to run (run
`repeat-1`). It changes the placement, so a clean run of it lays out
differently from `clean-5`. Setup margin across rebuilds: the same family of
paths into the `dr_aw_addr` registers, behind the `u_merge.aw_clk` gate, was
worst in `clean-4` (ECO -0.5 ps; frozen +0.5 ps in `route-15`, its last round
run again with the fix of 28edb8b) and
in `clean-5` (+12.0 ps); its margin is set by the skew between that gated
branch and the tree's latest leaves (87 ps of the 90.4 ps spread in
`clean-5`), so a rebuild may again land near zero. In `clean-4`'s layout that
path's long stage was a repeater placed away from all its loads; a trial
round that moved it to its loads' median point and rerouted took the path
from +0.5 to +47.4 ps (run `relocate-1`). That rule is not in the flow yet.

## Targets and results

Figures for the frozen version are from `signoff-14` and `make own-checks` on
the layout of `route-16`; those of the ECO version from `signoff-eco-10` on
`route-eco-10` and the own checks on it. All come from the one invocation of
`clean-5` (commit b6d6798), whose RTL is older than the current one.
runs/signoff.csv holds the figures that `clean-5` recorded for both (`--record`).

| target | specification | frozen version | run | ECO version | run |
|---|---|---|---|---|---|
| clock\* | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | passes; worst +12.0 ps at SS, +171.4 at TT, +244.0 at FF | `signoff-14` | passes; worst +10.6 ps at SS, +168.6 at TT, +243.8 at FF | `signoff-eco-10` |
| hold\* | no negative slack | passes; +7.2 ps at FF, +16.9 at TT, +18.6 at SS | `signoff-14` | passes; +10.0 ps at FF, +16.9 at TT, +18.3 at SS | `signoff-eco-10` |
| slew, capacitance | Liberty's limits | passes at every corner; worst slew 299.4 ps against 320 at SS, worst load 18.1 fF against 23.0 | `signoff-14` | passes; worst slew 299.4 ps, worst load 18.1 fF | `signoff-eco-10` |
| clock quality | sign-off's clock slew and port skew | port skew 52.4 ps against 58.8 at SS, clock slew 53.3 ps against 60 at TT; register-file clock pins 20.4 to 23.4 ps at TT (own check, limit 60) | `signoff-14`, `make check-layout` | port skew 53.2 ps, clock slew 53.4 ps; register-file clock pins 20.4 to 23.4 ps at TT | `signoff-eco-10`, `make check-layout` |
| routing, DRC, LVS | no marker, no open or short | pass; 0 router violations | `route-16`, `signoff-14` | pass; both rounds rerouted the whole die to 0 violations | `route-eco-10`, `signoff-eco-10` |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-14` | pass, against the resynthesized patched RTL | `signoff-eco-10` |
| frozen layout | pins, pin order, outline and placement of the frozen DEF | | | pass, with the removed cells and renamed spare flops listed | `signoff-eco-10` |
| power\* | at the workload | not measured: signoff 1.6d stops on the locked zero register-file power (tool row); the power run's instance table gives 23.6 mW of logic and 80.5 mW of register files | `signoff-14` | not measured (tool row) | `signoff-eco-10` |
| static IR drop\* | at most 3% per rail, from the bump sites, macros at 1.5 and 2.5 mW | signoff: not run (tool row); own check at the required macro power VDD 1.24%, VSS 1.44%; at the register files' Liberty power VDD 1.91%, VSS 2.97% | `signoff-14`, `make check-ir` | signoff: not run (tool row); own check at the required macro power VDD 1.24%, VSS 1.44%; at Liberty power VDD 1.91%, VSS 2.97% | `signoff-eco-10`, `make check-ir` |
| write throughput | at most 2.0 cycles per line for full-line writes and for partial writes that fill their lines | 2.000 for full-line writes (B latency 150, R latency 96) | bench `test=workload` | 2.000 | `eco-bench-1` |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | bench `test=workload`, `test=tag_bound` | 2.000 | `eco-bench-1` |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6 | `eco-bench-1` |
| partial-write credit | returned once the bytes are in the line buffer (ECO) | not applicable | | every schedule of `test=credits` and the credit ledger in every run pass; rows E1 to E8, E10 and E11 of the change review passed | `eco-bench-2` |
| cells | about 48,000 placed | 58,730 before the tree (120 spares included); 65,317 routed | `route-16` | 65,360 | `route-eco-10`, `signoff-eco-10` |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 59.3% of the L routed (ceiling 62%); no wire, via or cell in the notch | `route-16`, `make check-layout` | same outline, pins and macros | `signoff-eco-10` |
| SLVT share | at most 25% of cells | 2.5% (1,644 of 65,317 cells) | `make check-layout` on `route-16` | 2.6% (1,666 of 65,360 cells) | `make check-layout` on `route-eco-10` |
| clock spread and insertion | 120 ps and 500 ps per clock, each write clock counted with its planned lead (Specification, Budgets and Clock tree) | `clk` spread 90.4 ps at SS and 65.7 ps at FF, latest 449.9 ps; `hclk` 15.0 ps and 161.5 ps | `make check-layout` on `route-16` | `clk` spread 91.5 ps at SS and 66.6 ps at FF, latest 451.2 ps | `make check-layout` on `route-eco-10` |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass | `signoff-14` | pass | `signoff-eco-10` |
| scan | 16 chains, 0 to 14 within 10%; every flop but the reset synchronizers' on a chain, the spare flops and the ECO's two new registers included | 881 or 882 flops on `clk`, 88 on `hclk`; every chain shifts at its length on the final netlist; the 20 spare flops of this layout are plain flops off the chains | `make scan-shift` on `route-16` | every chain shifts at its length on the ECO netlist; its two new registers, spare flops of the frozen layout, are off the chains | `make scan-shift` on `route-eco-10` |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` in `clean-5` | 0 unknown in 26,712 samples | `make four-state` on the ECO RTL in `clean-5` |
| hand-off views | GDS, netlist, SDC, LEF, Liberty, SPEF, each read back | written and read back | `clean-5` (frozen branch) | written and read back | `clean-5` (ECO branch) |

\* Estimates. The register files have a typical-only Liberty view, derated
by 10% at every corner, so setup and hold on register-file paths, the
register files' power and the drop taken at that power rest on it
(Specification, section Memories).

The power and IR rows are tool items. The locked limits take each register
file at its own Liberty power on the workload (4.70 to 4.76 mW, more than the
required 1.5 and 2.5 mW), and signoff 1.6d refuses the zero that the lock adds
for that. Until then sign-off added the required figures to the Liberty power
and read VSS 3.61% on `route-9` (`signoff-7`), after the three grid changes of
run `grid-1`. `make check-ir` reads the drop at both powers; its calibration
against sign-off is in `grid-1`. The design is flat, so flat timing across a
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

After the freeze, an RTL change names its reason in its commit. Three have been
made. Commit 57ad1be sends each command with the window of its decode cycle
and keeps a waiting read or MMIO command from being held by its 16-bit drain
number behind a held queue head; both change the frozen and the ECO version.
Earlier, the drain FIFO write was staged one cycle (commit 6181798), because the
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
the same checks on the ECO version's patched copy (`make eco-function`), the flow through global placement with its own checks (unconstrained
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
flow runs on `FLOW_THREADS=12`, its stages from the floorplan to global
routing on `PLACE_THREADS=6` (the count at which the seeded placement was
chosen), and sign-off on `SIGNOFF_JOBS=4` unless given otherwise. Placement's mirroring, run in the same process after its repair,
did not repeat from run to run at the same thread count, and every later stage
differed with it (run `repeat-1`); it now runs in a process of its own, and two
runs each of the placement, tree and global routing stages then gave the same
databases. Detailed routing and the repair rounds have not been run twice, so
a rebuild may still differ from there on. In `clean-4`,
from a fresh clone, synthesis to the tree took 20 minutes, global routing 14,
detailed routing 79, the four repair rounds 24, 24, 23 and 7 minutes with
their rerouting, and the final stage 3: 194 minutes to the final database.
Its frozen sign-off run took 30 minutes on 4 jobs (`signoff-12`), and the ECO
branch ended 5 h 12 min after the start. In `clean-5`, with trial stages of 2
to 4 threads beside it but no second detailed router, the final database came
after 3 h 31 min and the ECO branch ended after 5 h 24 min. A detailed router holds about 25 GB, so two cannot run
side by side on this machine's 47 GB: in `clean-2` a second one, started by
hand beside the ECO branch, got that branch's router killed. `make signoff
SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| `make four-state` | Icarus run from reset in which no control output is unknown |
| `make scan-shift` | walks every chain from its `scan_in` port on the database (`SCAN_DB`) and fails on any flop other than the reset synchronizers' that is not a scan flop on a chain, then shifts every chain at its exact length on the netlist written from it |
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
clock pin a chain of BUFx12 from the tree buffer that arrives nearest its plan,
the last buffer 5.4 um into the channel from the pin (Specification, Clock
tree; run `taps-ir-1`). Each repair round (`flow/repair_routed.tcl`)
reads the extracted routed database, buffers the register and clock-gate clock
pins that its own layout shows over 57 ps of slew at the typical corner and
gives a register-file clock pin over it a stronger tap (`flow/clock_slew.tcl`,
read in a session of its own), runs electrical repair, sizes a flop whose loads
still see over 300 ps at SS (any driver since commit a297073, a flop before),
gives a delay cell to a load with hold below 10 ps where its setup slack at SS
covers the cell's delay there and 10 ps (a fixed 60 ps floor before), runs
SLVT repair, legalizes with every
unchanged cell locked and writes the database before detailed routing; its
reroute stage (`flow/reroute.tcl`) routes the whole die from those wires,
extracts, fills and checks. Each routed stage reads the extracted parasitics
before the constraints, so that the port budgets count from the reference
register that sign-off picks (run `correlation-1`), and the flow's constraints
count the budgets from sign-off's pick at the slow corner, with the early
budgets shifted to its pick at the fast corner (run `correlation-2`). A router stop on a pin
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
