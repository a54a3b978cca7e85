# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-11.png)

The picture is the final layout of run `route-11` (macros red, standard cells
blue, clock gates green, fill and taps grey), drawn by `flow/layout_picture.py`
from the final DEF. The transaction layer's link controller sits in the notch
at the northeast corner.

## Release 1.0

**Release 1.0 has not been made, and the block is not signed off.**

The last clean run that reached sign-off is `clean-2`: one `make signoff
SIGNOFF_ARGS=--record` from a fresh clone of commit 29be64a, with an empty
build folder, an empty HOME and the Makefile's default thread counts. It
reached the final database (`route-11`) in 181 minutes. Its frozen branch
(`signoff-9`) ends SIGNOFF FAIL:

- slack: hold misses by 4.4 ps at FF at `dr_aw_addr[11]`, and by 1.4 ps at
  `dr_aw_addr[30]`, behind a clock-slew buffer that the first repair round
  added (run `hold-slew-1`).
- electrical: two pins read 336.0 and 323.7 ps of input slew at SS, against
  320.
- power and ir stay open on their tool rows. signoff 1.6d stops its power
  check on the locked register-file power of 0.0 mW (runs `power-lock-1` to
  `power-lock-3`), so neither power nor the drop is measured by sign-off.
  `make check-ir` stands in.

Every other check passes (setup +9.2 ps at SS, port skew 53.4 ps, clock slew
56.6 ps at TT, routing, DRC, LVS, equivalence), and every own check passes on
`route-11`. The ECO figures come from `route-eco-8` and `signoff-eco-8`, the
ECO branch's commands run again by hand in `clean-2`'s folder, and fail on the
same two items, inherited from `route-11`.

Since then:

- `clean-3`, a fresh clone of d84efe0 with the rounds of `hold-slew-1`, did
  not reach a final database. Its first round stopped on a Tcl error in the
  new slow-driver rule (fixed in 4e40334). Resumed in the same folder, its
  second round left `dr_aw_addr[11]` at -2.0 ps of hold at FF: the load's 42.3
  ps of setup slack fell 0.5 ps short of the price of its delay cell.
- The rounds now take that slack from the load's setup path, by speeding up
  its slowest combinational stages, and split a net whose driver has no
  stronger cell (commit 165017a, run `hold-slew-2`).
- `route-13` ran the changed rounds on `clean-3`'s detailed routing (not a
  clean run) to its final database. Its full sign-off run, `signoff-11`,
  passes slack at every corner (setup +12.7 ps at SS, hold +10.0 ps at
  FF) and every other check but two: **electrical fails on one pin over its
  capacitance limit**, `_58340_/Y`, 23.23 fF against 23.04 at SS, and power
  and ir stay open on their tool rows. Its verdict is SIGNOFF FAIL, with 25
  checks passing. The own checks run on `route-13` pass: scan-shift,
  check-layout (register-file clock pins 20.4 to 23.6 ps at TT), check-ir
  (VSS 2.97% at Liberty power, 1.44% at the required power) and correlate
  (every group within 2 ps); four-state and the views were not run on it, and
  no ECO was built on it. The rounds
  had not seen the capacitance miss, because the timer's `-violators` list
  leaves that pin out.
- The rounds now count electrical misses from the worst-pin report as well,
  and take a driver within 0.5 fF of its capacitance limit to a stronger cell,
  or put a buffer on its wire (run `route-13`). That rule ran in a trial round
  on the same database but not through rerouting.

What is open: a clean run of the current rounds, from a fresh clone, through
both branches to sign-off; the capacitance rule through rerouting; and power
and ir on the tool rows. `signoff run --release` was not run, because neither
configuration ends SIGNOFF PASS.

## Targets and results

Figures for the frozen version are from `signoff-9` and `make own-checks` on
the layout of `route-11`, both from `clean-2`; those of the ECO version from `signoff-eco-8`
on `route-eco-8`, built on `route-11` (the ECO branch run again by hand in
`clean-2`'s folder), and the own checks on it.
runs/signoff.csv holds the recorded figures of both.

| target | specification | frozen version | run | ECO version | run |
|---|---|---|---|---|---|
| clock | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | passes; worst +9.2 ps at SS, +179.5 at TT, +250.5 at FF | `signoff-9` | passes; worst +8.6 ps at SS, +176.6 at TT, +248.6 at FF | `signoff-eco-8` |
| hold | no negative slack | **fails** at FF in both modes: -4.4 ps at `dr_aw_addr[11]` and -1.4 ps at `dr_aw_addr[30]`; +5.2 ps at TT, +23.2 at SS | `signoff-9` | **fails** at FF in both modes: -2.3 ps at `dr_aw_addr[11]`, inherited from `route-11`; +7.7 ps at TT, +26.2 at SS | `signoff-eco-8` |
| slew, capacitance | Liberty's limits | **slew fails** at SS on two pins, 336.0 and 323.7 ps against 320; no miss at TT or FF; worst load 18.5 fF against 23.0 | `signoff-9` | **slew fails** at SS on the same two pins, 335.6 and 323.6 ps; worst load 18.6 fF | `signoff-eco-8` |
| clock quality | sign-off's clock slew and port skew | port skew 53.4 ps against 58.8 at SS, clock slew 56.6 ps against 60 at TT; register-file clock pins 20.5 to 23.3 ps at TT (own check, limit 60) | `signoff-9`, `make check-layout` | port skew 55.8 ps, clock slew 56.6 ps | `signoff-eco-8` |
| routing, DRC, LVS | no marker, no open or short | pass; rounds 1 and 2 routed to 0 violations, rounds 3 and 4 touched no net | `route-11`, `signoff-9` | pass; both rounds routed to 0 violations | `route-eco-8`, `signoff-eco-8` |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-9` | pass, against the resynthesized patched RTL (rtl failed once, in `signoff-eco-4` on `route-eco-5`, and has passed in every run since) | `signoff-eco-8` |
| frozen layout | pins, pin order, outline and placement of the frozen DEF | | | pass, with the 17 removed cells and 2 renamed spare flops listed | `signoff-eco-8` |
| power | at the workload | not measured: signoff 1.6d stops on the locked zero register-file power (tool row); the power run's instance table gives 23.7 mW of logic and 80.5 mW of register files | `signoff-9` | not measured (tool row) | `signoff-eco-8` |
| static IR drop | at most 3% per rail, from the bump sites, macros at 1.5 and 2.5 mW | signoff: not run (tool row); own check at the required macro power VDD 1.32%, VSS 1.44%; at the register files' Liberty power VDD 1.99%, VSS 2.98% | `signoff-9`, `make check-ir` | signoff: not run (tool row); own check at the required macro power VDD 1.32%, VSS 1.44%; at Liberty power VDD 1.99%, VSS 2.98% | `signoff-eco-8`, `make check-ir` |
| write throughput | at most 2.0 cycles per line | 2.000 (B latency 150, R latency 96) | bench `test=workload` | 2.000 | `eco-bench-1` |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | bench `test=workload`, `test=tag_bound` | 2.000 | `eco-bench-1` |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6 | `eco-bench-1` |
| partial-write credit | returned once the bytes are in the line buffer (ECO) | not applicable | | every schedule of `test=credits` and the credit ledger in every run pass; rows E1 to E8, E10 and E11 of the change review passed | `eco-bench-2` |
| cells | about 48,000 placed | 58,730 before the tree (120 spares included); 65,478 routed | `route-11` | 65,518: the edit reuses 49 spares, adds 46 cells and removes 17, and its two rounds add buffers and delay cells (3 edit buffers and 6 delay cells logged); sign-off's frozen check finds no change outside the listed cells | `route-eco-8`, `signoff-eco-8` |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 59.3% of the L routed (ceiling 62%); no wire, via or cell in the notch | `route-11`, `make check-layout` | same outline, pins and macros | `signoff-eco-8` |
| SLVT share | at most 25% of cells | 2.6% (1,691 of 65,478 cells) | `make check-layout` on `route-11` | 2.6% (1,732 of 65,518 cells) | `make check-layout` on `route-eco-8` |
| clock spread and insertion | 120 ps and 500 ps per clock, each write clock counted with its planned lead (Specification, Budgets and Clock tree) | `clk` spread 89.8 ps at SS and 65.7 ps at FF, latest 452.4 ps; `hclk` 15.1 ps and 162.3 ps | `make check-layout` on `route-11` | `clk` spread 92.7 ps at SS and 65.7 ps at FF, latest 455.5 ps | `make check-layout` on `route-eco-8` |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass | `signoff-9` | pass | `signoff-eco-8` |
| scan | 16 chains, 0 to 14 within 10% | 881 or 882 flops on `clk`, 88 on `hclk`; every chain shifts at its length on the final netlist | `make scan-shift` on `route-11` | every chain shifts at its length on the ECO netlist | `make scan-shift` on `route-eco-8` |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | 0 unknown in 26,712 samples | `make four-state` on the ECO RTL |
| hand-off views | GDS, netlist, SDC, LEF, Liberty, SPEF, each read back | written and read back | `clean-2` (frozen branch of `make signoff` on `route-11`) | written and read back | `route-eco-8`, `make views VIEWS_VERSION=eco` in `clean-2`'s folder |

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
otherwise; runs repeat only at the same thread counts. In `clean-2`, from a
fresh clone, synthesis to the tree took 21 minutes, global routing 14,
detailed routing 82, the two repair rounds that changed something 26 and 21
minutes, the two that changed nothing 7 minutes each, and the final stage 3:
181 minutes to the final database. Its frozen sign-off run took 29 minutes on
4 jobs (`signoff-9`). A detailed router holds about 25 GB, so two cannot run
side by side on this machine's 47 GB: in `clean-2` a second one, started by
hand beside the ECO branch, got that branch's router killed. `make signoff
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
