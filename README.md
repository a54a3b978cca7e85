# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![placed lpcb](runs/global-route-3.png)

The picture is the design after global routing in run `global-route-3`
(macros red, standard cells blue, clock gates green, tap columns grey), drawn
by `flow/layout_picture.py` from the stage's DEF. The transaction layer's
link controller sits in the notch at the northeast corner.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock | 850 MHz (1.176 ns) | setup WNS +27.8 ps at placement (ideal clocks), -0.3 ps after the clock tree, -97.9 ps with global-route parasitics, -88.5 ps (TNS -28.5 ns) extracted from the routed layout (flow timing, not the sign-off run) | `placement-6`, `clock-tree-3`, `global-route-3`, `route-3` | e4022ff |
| hold | no negative slack at FF and SS | +7.8 ps after the clock tree; -39.3 ps at FF extracted from the routed layout | `clock-tree-3`, `route-3` | e4022ff |
| routing | no overflow, no DRC marker | global route: no overflow; detailed route 0 violations in 79 minutes (the router's own count), GDS streamed | `global-route-3`, `route-3` | 4ffb445 |
| write throughput | at most 2.0 cycles per line | 2.752 (B and R latency 150) | bench `test=workload` | 6181798 |
| read throughput | at most 2.0 cycles per line | 2.753 (B and R latency 150); 2.000 with R latency 80 | bench `test=workload`, `test=latency` | 6181798 |
| command latency | at most 8 cycles | 6 | bench `test=latency` | 6181798 |
| cells | about 48,000 placed | 56,566 before the clock tree; 70,498 after global routing, with tree and 5,367 hold cells | `placement-6`, `global-route-3` | e4022ff |
| outline | L at 52% starting utilization, frozen with the RTL | 181.44 um box (32,920.5 um2), 90.72 um notch; 51.6% of the L at the floorplan, 61.4% after global routing | `placement-5`, `global-route-3` | d4041cf |
| SLVT share | at most 25% of cells | 2.0% | `make check-layout` on `global-route-3` | e4022ff |
| clock spread and insertion | 120 ps and 500 ps per clock (specification, Budgets) | `clk` 119.8 ps and 449.7 ps at slow, `hclk` 13.5 ps and 160.5 ps, on placement parasitics | `make check-layout` on `global-route-3` | e4022ff |
| testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 10 of 10 runs, coverage and mutants pass | `signoff --only lock,design,bench,coverage,mutants` | 6181798 |
| scan | 16 chains, 0 to 14 within 10% | 881 or 882 flops on `clk`, 92 on `hclk`, every chain shifts at its length | `make scan-shift` on `global-route-3` | e4022ff |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | 6181798 |
| static IR drop | at most 3% per rail, from the bump sites | not run: no routed database | | |
| DRC, LVS, extracted timing, power | sign-off | not run: no GDS | | |

The design is not signed off, and the whole sign-off run has not been made.
The first full pass routed the design to no violation and streamed a GDS
(`runs/route-3.rst`), but the sign-off run was not made on it, so there is no
signed figure for DRC, LVS, IR drop, power or timing. With
global-route parasitics the merge decision misses setup by about 100 ps and
the netlist's state machines are re-encoded by synthesis, which the RTL
comparison of `signoff` reports; signoff/pending lists every open item. The
design is flat, so flat timing across a hierarchy does not apply. The
throughput goal of 2.0 cycles per line holds for an R latency up to about 100
cycles: 64 tags bound a read's round trip to 128 cycles at one line every two
cycles, and the workload run uses 150 cycles of B and R latency. The placed
count is over the plan's 48,000 at the smallest line count the plan allows
(48).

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
synthesis with `-nofsm`, so that state machines keep their RTL encoding. The
routed databases of this pass were built before that commit.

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
threads the flow takes about two and a half hours, most of it in detailed
routing. `make signoff SIGNOFF_ARGS=--record` also writes runs/signoff.csv.

The project's own checks cover what `signoff` does not measure:

| target | check |
|---|---|
| `make four-state` | Icarus run from reset in which no control output is unknown |
| `make scan-shift` | shifts every chain at its exact length on the scan-inserted netlist (`SCAN_DB`) |
| `make check-layout` | `flow/check_floorplan.tcl` (outline, utilization of the L, keep-outs, macro orientation, pin sides and order, routing layers, chains) and `flow/check_layout.tcl` (SLVT share, clock spread and insertion delay for each clock at each corner) on the final database |
| `make check-ir` | `flow/check_ir.tcl`: static drop on VDD and VSS fed at the bump sites, with each 64x64 macro at 1.5 mW, each 128x64 macro at 2.5 mW and the logic at the sign-off workload's power (read from the sign-off run's `power/instances.tsv`) |

Their misses stand in signoff/pending under keys without a colon. Other
targets: `make bench` (the ten testbench runs), `make model` (the two Murphi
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
