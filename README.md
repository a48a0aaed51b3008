# Asyut-TM traffic manager slice

Asyut-TM is the shared-buffer traffic manager slice with packet trimming of a
51.2 Tb/s switch. One slice buffers two 400G egress ports in 2,048 cells of
64 bytes (128 KB), held in eight hardened bank partitions (`tm_bank`, 48 SRAM
macros in all) under an L-shaped top level (`tm_slice`). Cells enter on two
valid/ready streams, are written straight into the least loaded bank, and leave
on two credit-controlled egress streams. The control path moves only pointers:
each queue is threaded as four interleaved chains, so a port reads one cell per
cycle through a four-cycle chain loop. A packet that fails dynamic-threshold
admission is cut to its first cell, which leaves ahead of the data queues. The
target is ASAP7 at 800 MHz (SS, 0.63 V, 100 C).

![Routed bank partition](doc/images/tm_bank_final.png)

**Status: not signed off.** The bank partition is routed, filled and streamed
to GDS, and its sign-off passes every layout, timing and deck check that was
run. The top level is placed on its floorplan but does not yet route: the
read returns of eight banks and the stream buses meet in the band's east end
(runs/023). Every open item stands in `signoff/pending` with its figure. The
figures below come from the commit that carries this README.

## Targets and results

The table compares the requirements' targets with what was measured, and
names the run that measured each figure. Figures that rest on the SRAMs'
typical-only timing view are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Clock, setup at SS (bank) | 1.25 ns, 40 ps uncertainty, 5% OCV | +55.2 ps (estimate, SRAM view typical only) | sign-off of the routed bank, runs/014 |
| Hold at FF (bank) | 10 ps uncertainty | +7.0 ps | sign-off of the routed bank, runs/014 |
| Setup at placement (top) | no worse than -62 ps | -187.7 ps at placement, -548.5 ps at global route (estimated wires) | top placement, runs/021 (l) |
| Global route overflow (top) | none before detailed routing | 498,151 tracks, in the band's east end | runs/021 (l), runs/023 |
| Ingress throughput | at least 818.4 Gb/s | 819.2 Gb/s | bench `test=workload` on the RTL |
| Egress throughput plus collision slots | at least 818.4 Gb/s | 819.2 Gb/s (0 collisions) | bench `test=workload` on the RTL |
| Chain turnaround | 4 cycles, read to read | 4 cycles by construction | doc/specification.rst |
| SLVT share | at most 25% of cells | 4.0% (whole slice, placed) | `make slvt`, runs/030 |
| Partition utilization | 52% | 51.9% sized, 55.4% routed | runs/010, runs/013 |
| Channels between partitions | at most 12 um | 11.88 um | `make utilization-top`, runs/030 |
| Skew across partitions and top | 100 ps | not measured (top has no clock tree yet) | |
| Static IR drop | 1% bank, 2% top | not measured | |
| Manufacturability rule report | clean on every routed database | bank: clean | `make rules-bank`, runs/030 |

## Using the repository

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the function checks of both levels (`signoff run ... --only
lock,design,bench,mutants`), then synthesis and layout of the bank through
global placement, the equivalence proof of that netlist, the floorplan checks,
and the early sign-off of both levels. Other targets:

| Target | What it builds or runs |
|---|---|
| `make final-bank views-bank` | the bank from RTL to a routed, filled database, GDS, SPEF and LEF/Liberty views |
| `make place-top` | the top through placement on the bank's views |
| `make own-checks` | the project's own checks (rule report, utilization, SLVT share, flat timing, skew, four-state and scan simulations) |
| `make model` | the Murphi models of the pointer protocol (outside CI; needs the rumur package) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and the own checks |

Required tools: the machine's `signoff` command (the project's sign-off), and
the synthesis, layout, simulation and equivalence tools that `tools/README.rst`
lists with their versions. The ASAP7 kit is used as installed in
`$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/`, `model/` | top-level testbench, unit benches, reference model, protocol models |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement, clock tree, routing and ECO scripts per level |
| `tools/` | everything that names a tool, with its versions |
| `checks/` | the project's own sign-off scripts |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface, microarchitecture, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
