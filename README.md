# lpcb

`lpcb` is the OpenCAPI M1 LPC memory-mapped device bridge of the accelerator's
host ports. Commands and write data arrive from the OpenCAPI 3.1 transaction
layer on credit-based channels. Memory writes are merged into 64-byte lines and
leave, with memory reads, as AXI4 with 256-bit data; MMIO leaves as 64-bit
AXI4-Lite; the bridge's registers are reached over AHB-Lite on the fabric clock.
It is one flat ASAP7 block at 850 MHz with 17 register-file macros in an
L-shaped outline, and the chip has one at each of its two host ports.

![placed lpcb](runs/placement-4.png)

The picture is the placed design of run `placement-4` (macros red, standard
cells blue, clock gates green, tap columns grey). The transaction layer's link
controller sits in the notch at the northeast corner.

## Targets and results

| target | specification | measured | run | commit |
|---|---|---|---|---|
| clock | 850 MHz (1.176 ns) | setup WNS -11.4 ps at placement (ideal clocks); -1.6 ps after the clock tree; -116.4 ps with global-route parasitics | `placement-4`, `clock-tree-1`, `global-route-1` | 9155257, 34b93f9 |
| hold | no negative slack at FF and SS | -25.9 ps at FF after hold repair, on nine scan-enable pins | `clock-tree-1` | 34b93f9 |
| routing | no overflow, no DRC marker | global route: no overflow; detailed route not finished | `global-route-1`, `route-1` | 34b93f9 |
| write throughput | at most 2.0 cycles per line | 2.752 (B and R latency 150) | bench `test=workload` | c93914b |
| read throughput | at most 2.0 cycles per line | 2.753 (B and R latency 150); 2.000 with R latency 80 | bench `test=workload`, `test=latency` | c93914b |
| command latency | at most 8 cycles | 6 | bench `test=latency` | c93914b |
| cells | about 48,000 placed | 54,794 before the clock tree; 67,608 with 2,124 tree and 9,719 hold cells | `placement-4`, `clock-tree-1` | 9155257, 34b93f9 |
| utilization | 52% of the L at RTL freeze | 53.1% of the L (39.9% of the box) | `placement-4` | 9155257 |
| SLVT share | at most 25% | 0.8% | `placement-4` | 9155257 |
| testbench, mutants | every run passes, 26 of 30 and 14 of 20 | 10 of 10 runs, mutants pass | `signoff --only lock,design,bench,mutants` | b423bc9 |
| scan | 16 chains, 0 to 14 within 10% | 880 or 881 flops on `clk`, 92 on `hclk`, every chain shifts at its length | `make scan-shift` on `placement-4` | b423bc9 |
| reset state | no control output unknown after reset | 0 unknown in 26,712 samples | `make four-state` | b423bc9 |
| coverage | 90% of lines and branches | 100% lines, 99.5% branches | `signoff --only coverage` | 5e3a097 |
| static IR drop | at most 3% per rail | not run | | |
| DRC, LVS, extracted timing, power | sign-off | not run | | |

The design is not signed off. The flow has been run through the clock tree
and global routing; detailed routing, the GDS and every layout and timing
check of the sign-off run are still open, and signoff/pending lists each miss.
The design is flat, so flat timing across a hierarchy does not apply. The throughput goal of 2.0
cycles per line holds for an R latency up to about 100 cycles: 64 tags bound a
read's round trip to 128 cycles at one line every two cycles, and the workload
run uses 150 cycles of B and R latency. The placed count is over the plan's
48,000 at the smallest line count the plan allows (48).

## Using it

The test command, which CI runs:

    make ci

It runs `signoff run signoff/lpcb.toml --only lock,design,bench,mutants`, the
flow through global placement with its own checks (unconstrained endpoints,
constraints that match nothing, illegal macros, unconnected supplies),
`flow/check_floorplan.tcl` on the placed database and `signoff run --early` on
it. Other targets: `make bench` (the ten testbench runs), `make model` (the
two Murphi models, outside CI; needs rumur), `make four-state` and `make
scan-shift` (the project's own checks), `make synth`, `make floorplan`,
`make place`, `make cts`, `make groute`, `make droute` and `make final`.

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
