# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![routed lpcb](runs/route-4.png)

The picture is the final layout of run `route-4` (macros red, standard cells
blue, clock gates green, fill and taps grey), drawn by `flow/layout_picture.py`
from the final DEF. The transaction layer's link controller sits in the notch
at the northeast corner.

## Targets and results

Sign-off figures are from `make signoff` on commit 6627e64's flow (runs
`global-route-4`, `route-4`, `signoff-1`); runs/signoff.csv holds the
recorded figures.

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock | 850 MHz (1.176 ns), setup in both modes at SS, TT and FF | setup passes at every corner, worst +9.2 ps at SS | `signoff-1` | 6627e64 |
| hold | no negative slack | -38.1 ps at FF (165 endpoints) and -20.3 ps at TT (79), into the line buffers' write registers: **not met** | `signoff-1` | 6627e64 |
| slew, capacitance | Liberty's limits | 231 pins over slew at SS and 34 over capacitance, on delay cells: **not met** | `signoff-1` | 6627e64 |
| clock quality | sign-off's clock slew and port skew | clock slew 81.3 ps at TT against 60 at 22 pins, port skew 83.6 ps against 58.8 at 4 of 1,560 port registers: **not met** | `signoff-1` | 6627e64 |
| routing, DRC, LVS | no marker, no open or short | routing, DRC and LVS pass; the flow's router ended with 0 violations | `route-4`, `signoff-1` | 6627e64 |
| equivalence, RTL, structure, crossings, gate-level simulation | sign-off | pass | `signoff-1` | 6627e64 |
| power | at the workload | 132.2 mW, 110 mW of it the macros as sign-off takes them | `signoff-1` | 6627e64 |
| static IR drop | at most 3% per rail, from the bump sites, macros at 1.5 and 2.5 mW | signoff: VDD 3.62%, VSS 6.13% with the macros at Liberty's power plus those figures (open, see below); own check at the required macro power: VDD 1.86%, VSS 2.47% | `signoff-1`, `make check-ir` | 6627e64 |
| write throughput | at most 2.0 cycles per line | 2.000 (B latency 150, R latency 96) | bench `test=workload` (`signoff --only bench`) | 64a3af5 |
| read throughput | at most 2.0 cycles per line | 2.000 (R latency 96); 2.753 at R latency 150, the tag-bound rate that `test=tag_bound` asserts | bench `test=workload`, `test=tag_bound` | 64a3af5 |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6181798 |
| cells | about 48,000 placed | 58,580 before the clock tree; 78,298 routed, with the tree and 7,552 delay cells at global routing | `global-route-4` | 6627e64 |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 51.9% of the L at the floorplan, 63.5% routed (the floorplan check's ceiling is 62%) | `global-route-4` | 6627e64 |
| SLVT share | at most 25% of cells | 2.8% | `make check-layout` on `route-4` | 6627e64 |
| clock spread and insertion | 120 ps and 500 ps per clock (specification, Budgets) | `clk` 140.4 ps and 498.1 ps at slow extracted: spread **not met**; `hclk` 14.7 ps and 161.1 ps | `make check-layout` on `route-4` | 6627e64 |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 85% and 70% of the drawn mutants | pass | `signoff-1` | 6627e64 |
| scan | 16 chains, 0 to 14 within 10% | 881 or 882 flops on `clk`, 88 on `hclk`; every chain shifts at its length on the final netlist | `make scan-shift` on `route-4` | 6627e64 |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | 6627e64 |

The design is not signed off. The last full `signoff run` (`signoff-1`) ended
OPEN. Hold, slew and capacitance, clock slew and port skew, and IR drop stand in
signoff/pending with their figures, and so do the project's own
layout checks (clock spread 140.4 ps against 120 ps, the L at 63.5% against the
floorplan check's 62%). These figures are from the second pass. The tree stage
has since been restructured (runs/clock-tree-3.rst), but no full run has been
made with it yet. The two throughput goals that `signoff-1` missed now pass in
`signoff --only bench` with the workload inside the tag bound (64a3af5). The IR row is a tool item: `signoff` adds the
[power.macro_mw] figures to each register file's own Liberty power (about
4.6 mW at the workload), so it takes the 17 macros at 110 mW where the
requirements take them at 29.5 mW; `make check-ir` takes the required figures
and passes. The design is flat, so flat timing across a hierarchy does not
apply. One line every two cycles is sustained up to an R latency of 102 cycles
and a B latency of 248 cycles at the pins, because 64 tags bound a read's round
trip. The workload runs at R latency 96 and B latency 150 and meets both
throughput goals.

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
run signoff/lpcb.toml` (every check, both modes, both corners) and then the
project's own checks (`make own-checks`), and fails if any part failed. On 12
threads, global routing took 50 minutes and detailed routing 92 in the second
pass (`global-route-4`, `route-4`), and the sign-off run 17 minutes on 12
cores. `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| `make four-state` | Icarus run from reset in which no control output is unknown |
| `make scan-shift` | shifts every chain at its exact length on the scan-inserted netlist (`SCAN_DB`) |
| `make check-layout` | `flow/check_floorplan.tcl` (outline, utilization of the L, keep-outs, macro orientation, pin sides and order, routing layers, chains) and `flow/check_layout.tcl` (SLVT share, clock spread and insertion delay for each clock at each corner) on the final database |
| `make check-ir` | `flow/check_ir.tcl`: static drop on VDD and VSS fed at the bump sites, with each 64x64 macro at 1.5 mW, each 128x64 macro at 2.5 mW and the logic at the sign-off workload's power (read from the sign-off run's `power/instances.tsv`) |

Their misses stand in signoff/pending under keys without a colon. Other
targets: `make bench` (the eleven testbench runs), `make model` (the two Murphi
models, outside CI; needs rumur), and the flow stages `make synth`,
`floorplan`, `gplace`, `place`, `cts`, `groute`, `droute`, `eco` (setup
repair on the routed database by SLVT swaps, which need no new routing) and
`final` (database, DEF, netlists, SPEF and GDS).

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
