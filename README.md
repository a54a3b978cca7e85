# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-18.png)

The picture is the final layout of run `route-18`, the frozen version of the
current RTL (macros red, standard cells blue, clock gates green, fill and taps
grey), drawn by `flow/layout_picture.py` from the final DEF. The transaction
layer's link controller sits in the notch at the northeast corner.

## Status

**The design is not signed off.** Sign-off is one `make signoff` from a clean
checkout that ends with SIGNOFF PASS for both versions and with every own check
passing. The one such run of commit 9b97d31 (run `clean-6`) gave SIGNOFF PASS
for the frozen version (setup +8.9 ps at SS, hold +10.0 ps at FF), but its
`check-ir` failed with the register files at their Liberty power (VSS 3.01%
against 3%, listed in signoff/pending), and its ECO branch did not finish. Its
tree stage mirrored one cell more than in `route-18`, so its layout is not
`route-18`'s. The figures below are those of the best routed databases.

The best routed databases are those of `route-18` (frozen version) and
`route-eco-11` (ECO version). `signoff run` gives SIGNOFF PASS on both, and so
does `signoff run --release` (run `release-1`), but neither database came out
of one invocation. The stages of `route-18` up to global routing were built in
a scratch clone at `PLACE_THREADS=6` and copied into the build folder, and its
repair rounds ran across two working sessions from the stage databases kept
there. A fresh clone rebuilt every stage from synthesis through detailed
routing and the first repair round to the same databases (checksums equal, run
`rebuild-1`), and was stopped in that round's reroute.

The layout is `route-18`, a `make final` of the RTL of commit 57ad1be (the
address sent is taken from the window of the decode cycle, a waiting command
is no longer held behind a held queue head, and the spare flops are scan flops
on the chains). Its global placement is seeded: a first global placement holds
the decision's 4,349 registers in an exclusive box under the inner corner, and
a second one, without the box, continues from those positions, with `scan_en`
and `test_mode` held low as in the functional mode (run `seed-1`, whose run
`b2` gave `route-18`'s stages up to global routing). The ECO version
(`route-eco-11`) was built on its final database.

- **Frozen** (`signoff-15`): SIGNOFF PASS, 28 checks pass. Setup +14.0 ps at
  SS (`u_merge.s1_hash[8]` to the command queue's low register file), hold
  +10.1 ps at FF, no pin over its slew or load limit, port skew 52.5 ps
  against 58.8, clock slew 56.2 ps against 60, power 104.7 mW at TT on the
  workload, static drop VDD 1.72% and VSS 2.88% against 3%, routing, DRC and
  LVS clean.
- **ECO** (`signoff-eco-11`): SIGNOFF PASS, 29 checks pass, the
  frozen-layout check among them. Setup +13.0 ps at SS on the same path,
  hold +8.8 ps at FF, power 104.8 mW, static drop VDD 1.72% and VSS 2.88%;
  the changed registers read +71.0 ps of setup and +38.8 ps of hold at SS in
  the flow's timing after its second round's routing.
- Every own check passes on both final databases (`make own-checks`), and the
  views of both were written and read back.

Sign-off's power and ir checks run since the locked limits leave the
register-file power table out, so each register file is taken at its own
Liberty power on the workload (4.70 to 4.76 mW, above the required 1.5 and
2.5 mW). The VSS drop has 0.12 points of margin, worst at the tap buffer of
the north-west line-buffer register file.

One drawn mutant survives in both versions' mutant check (survivor 22 of the
frozen run, 23 of the ECO run): `dr_rd_half == 1'(k / 4)` stuck at 1 in the
read enable of `u_line_buffer.g_data[3]` (`rtl/lpcb_line_buffer.sv`, line 77).
It makes that register file read on every drain read. Every drain read also
loads `out_half`, and the W data is `half_data[out_half]`, so the register
file's output reaches a pin only after a read of half 0, which reads it at the
same row with or without the mutant. By that reasoning, which is not a formal
proof, the mutant is equivalent at the ports and no test can kill it. Both
runs pass the bar (29 of 30 drawn mutants caught, 96.7% against 85%).

The worst setup paths lie within 3.1 ps of each other at SS: the read-hash
compare into the command queue's register file, and the AW address paths into
`dr_aw_addr` behind the `u_merge.aw_clk` gate, whose margin is set by the skew
between that gated branch and the tree's latest leaves and which were worst in
`clean-4` and `clean-5`. A rebuild may land near zero on either. In `clean-4`'s layout the AW path's long stage was a repeater placed
away from all its loads; a trial round that moved it to its loads' median
point and rerouted took the path from +0.5 to +47.4 ps (run `relocate-1`).
That rule is not in the flow.

## Targets and results

Figures for the frozen version are from `signoff-15` and `make own-checks` on
the final database of `route-18`; those of the ECO version from
`signoff-eco-11` on `route-eco-11` and the own checks on it. runs/signoff.csv
holds the figures that both sign-off runs recorded (`--record`).

| target | specification | frozen version | run | ECO version | run |
|---|---|---|---|---|---|
| clock\* | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | passes; worst +14.0 ps at SS, +168.6 at TT, +243.5 at FF | `signoff-15` | passes; worst +13.0 ps at SS, +168.7 at TT, +241.7 at FF | `signoff-eco-11` |
| hold\* | no negative slack | passes; +10.1 ps at FF, +17.3 at TT, +28.3 at SS | `signoff-15` | passes; +8.8 ps at FF, +17.3 at TT, +26.4 at SS | `signoff-eco-11` |
| slew, capacitance | Liberty's limits | passes at every corner; worst slew 298.6 ps against 320 at SS, worst load 21.9 fF against 23.04 | `signoff-15` | passes; worst slew 298.6 ps, worst load 21.9 fF | `signoff-eco-11` |
| clock quality | sign-off's clock slew and port skew | port skew 52.5 ps against 58.8 at SS, clock slew 56.2 ps against 60 at TT; register-file clock pins 20.4 to 24.8 ps at TT (own check, limit 60) | `signoff-15`, `make check-layout` | port skew 53.0 ps, clock slew 54.1 ps; register-file clock pins 20.4 to 24.8 ps at TT | `signoff-eco-11`, `make check-layout` |
| routing, DRC, LVS | no marker, no open or short | pass; 0 router violations | `route-18`, `signoff-15` | pass; both rounds rerouted the whole die to 0 violations | `route-eco-11`, `signoff-eco-11` |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-15` | pass, against the resynthesized patched RTL | `signoff-eco-11` |
| frozen layout | pins, pin order, outline and placement of the frozen DEF | | | pass, with the 19 removed cells and 2 renamed spare flops listed | `signoff-eco-11` |
| power\* | at the workload | 104.7 mW at TT, 80.5 mW of it in the register files at their Liberty power | `signoff-15` | 104.8 mW | `signoff-eco-11` |
| static IR drop\* | at most 3% per rail, from the bump sites | VDD 1.72%, VSS 2.88%, register files at their Liberty power; own check at the required 1.5 and 2.5 mW VDD 1.27%, VSS 1.53% | `signoff-15`, `make check-ir` | VDD 1.72%, VSS 2.88%; own check at the required power VDD 1.27%, VSS 1.53% | `signoff-eco-11`, `make check-ir` |
| write throughput | at most 2.0 cycles per line for full-line writes and for partial writes that fill their lines | 2.000 for full-line writes (B latency 150, R latency 96) | `signoff-15` (bench `test=workload`) | 2.000 | `signoff-eco-11` |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | `signoff-15` (bench `test=workload`, `test=tag_bound`) | 2.000; 2.753 tag-bound | `signoff-eco-11` |
| command latency | at most 8 cycles | 6 | `signoff-15` (bench `test=latency`) | 6 | `signoff-eco-11` |
| partial-write credit | returned once the bytes are in the line buffer (ECO) | not applicable | | every schedule of `test=credits` and the credit ledger in every run pass | `signoff-eco-11` (bench) |
| cells | about 48,000 placed | 60,639 before the tree (120 spares included); 67,929 routed | `route-18` | 68,023 | `route-eco-11`, `signoff-eco-11` |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 60.3% of the L routed (ceiling 62%); no wire, via or cell in the notch | `route-18`, `make check-layout` | same outline, pins and macros | `signoff-eco-11` |
| SLVT share | at most 25% of cells | 3.6% (2,451 of 67,929 cells) | `make check-layout` on `route-18` | 3.6% (2,463 of 68,023 cells) | `make check-layout` on `route-eco-11` |
| clock spread and insertion | 120 ps and 500 ps per clock, each write clock counted with its planned lead (Specification, Budgets and Clock tree) | `clk` spread 104.9 ps at SS and 75.3 ps at FF, latest 434.9 ps; `hclk` 11.4 ps and 161.9 ps | `make check-layout` on `route-18` | `clk` spread 105.5 ps at SS and 75.6 ps at FF, latest 435.4 ps | `make check-layout` on `route-eco-11` |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass; 100% of lines, 99.5% of branches, 96.7% and 100% of the mutants | `signoff-15` | pass | `signoff-eco-11` |
| scan | 16 chains, 0 to 14 within 10%; every flop but the reset synchronizers' on a chain, the spare flops and the ECO's two new registers included | 904 or 905 flops on `clk`, 88 on `hclk`; 13,656 of the 13,660 flops on the chains, the 20 spare flops among them; every chain shifts at its length on the final netlist | `make scan-shift` on `route-18` | the frozen version's chains; its two new registers, spare flops of the frozen layout, stay on their chain; every chain shifts at its length on the ECO netlist | `make scan-shift` on `route-eco-11` |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | 0 unknown in 26,712 samples | `make four-state` on the ECO RTL |
| hand-off views | GDS, netlist, SDC, LEF, Liberty, SPEF, each read back | written and read back | `make views` on `route-18` | written and read back | `make views VIEWS_VERSION=eco` on `route-eco-11` |

\* Estimates. The register files have a typical-only Liberty view, derated
by 10% at every corner, so setup and hold on register-file paths, the
register files' power and the drop taken at that power rest on it
(Specification, section Memories).

The design is flat, so flat timing across a hierarchy does not apply. One
line every two cycles is sustained up to an R latency of 102 cycles and a B
latency of 248 cycles at the pins, because 64 tags bound a read's round trip.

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
--early` on it. The function checks run beside the flow (three parts at a
time), and each part's output is printed when it ends.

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
chosen), and sign-off on `SIGNOFF_JOBS=4` unless given otherwise.
Placement's mirroring runs in a process of its own, because in the stage's
process it did not repeat from run to run at the same thread count
(run `repeat-1`). The tree stage still mirrors in its own process, and that
step does not repeat either: a fresh clone rebuilt every stage through the
first repair round to the same databases in run `rebuild-1`, while in run
`clean-6` the tree stage mirrored one cell more and every stage from the tree
on differed. In `clean-6` the frozen flow took 4 h 47 min to its final
database (detailed routing 1 h 26 min, the round-1 reroute 59 min with two
DRT-1231 restarts) and its sign-off under 30 minutes. In `rebuild-1`, niced beside the ECO build and
its sign-off, synthesis to the end of global routing took 52 minutes (global
placement 14, the tree 10, global routing 18). In `route-18` detailed routing
took 1 h 25 min, the three repair rounds that changed anything 4 to 5
minutes each with reroutes of 39, 13 and 14 minutes, and the final stage 3 minutes. Its frozen
sign-off took 32 minutes on 4 jobs (`signoff-15`), and the ECO build 71
minutes from the netlist edit to the GDS (`route-eco-11`), beside it. A
detailed router holds about 25 to 28 GB, so two cannot run side by side on
this machine's 47 GB: in `clean-2` a second one, started by hand beside the
ECO branch, got that branch's router killed. `make signoff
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
