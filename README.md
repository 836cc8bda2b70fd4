# Lunette-DSK

Lunette-DSK is the 400G FlexO lane deskew and alignment-lock engine of a
coherent DSP. It takes eight 64-bit lanes from the demapper on `line_clk`
(1.125 GHz), finds the alignment marker in each lane, aligns every lane to it,
absorbs up to 96 words of skew in one two-clock 128x64 SRAM FIFO per lane, and
delivers the lanes in logical order as one 512-bit word per `host_clk` cycle
(1.0 GHz) to the FlexO deframer. It is one flat block, `lunette_dsk`, in
ASAP7, with a register ring node on `ring_clk` and one clock controller per
fast domain for scan test.

![Placed layout](doc/images/lunette_dsk_placed.png)

The picture shows the placed block of run place-12 (lane bands west, SRAM
rows north and south with the FIFO logic and deskew controller between them,
crossbar east). It is drawn by `make picture` and reduced to 16 colours.

## Targets and results

The table gives each target of the specification against the latest measured
figure and the run that gave it. The block is **not signed off**: no layout
has been routed yet, and slacks are placement estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| line_clk setup, SS, 5% OCV, 27 ps uncertainty | 0 ps or better | +38.9 ps (placed, estimated wires) | place-12, 28ba9bc |
| host_clk setup, SS, 5% OCV, 30 ps uncertainty | 0 ps or better | +266.0 ps (placed, estimated wires) | place-12, 28ba9bc |
| Placed instances | about 50,000 | 51,768 (SRAMs and taps aside) | place-12, 28ba9bc |
| Starting utilization | 54% | 54.00% | place-12, 28ba9bc |
| Insertion delay, line_clk and host_clk | 350 ps at most | 251 ps, 275 ps (trial tree) | place-12, 28ba9bc |
| Skew, line_clk and host_clk | 80 ps at most | 55 ps, 69 ps (trial tree) | place-12, 28ba9bc |
| SLVT share | 25% at most | 6.9% (trial tree) | place-12, 28ba9bc |
| Throughput | 478.7 Gb/s at least | 503.9 Gb/s (504 Gb/s offered) | bench workload, 291a9bf |
| Latency, most-delayed lane to east output | 14 host cycles at most | 11 host cycles | bench latency, 291a9bf |
| Static IR drop per rail | 2.5% (block share 1.0%) | not measured | |
| Hold at SS and FF, all modes | 0 ps or better | not measured | |
| DRC and LVS | stock block classes only | not run | |

## What is closed and what is open

Closed: the specification, interface document, integration notes and plan
review; the reference model and its case generator; the full RTL at 12 search
offsets; the self-checking testbench, whose twelve runs pass in the sign-off's
bench check; the constraints of the func, shift and capture modes; the flow
through synthesis, floorplan, power grid, scan flop swap and global placement,
with its placement gate and floorplan check; the gate-level checks of the
clock controllers and of the reset; coverage of 99.1% of the RTL's lines and
97.8% of its branches over the bench runs, checked in CI.

Open: scan chain stitching, the clock tree, routing, GDS and the hand-off
views; a whole sign-off run; RTL freeze. Every item that a check
still misses stands in `signoff/pending` with its figure.

## Building and testing

The test command is

    make ci

which runs the model tests, the document check, the sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, the flow through global placement
with its gate and floorplan check, the sign-off's early constraint check on
the placed DEF, and the equivalence proof of the placed netlist against the
RTL. `.ci/run` installs what it needs and calls it.

The project needs the installed `signoff` command, which is its sign-off, and
the team's synthesis, layout, simulation and equivalence tools, whose
versions and roles are listed in [tools/README.rst](tools/README.rst). Make
`build/` a link to a cache folder before the first build; `make` rebuilds
every result from the committed files, and a stage reruns only when the
content of its inputs changes.

| Folder | Contents |
|---|---|
| `rtl/`, `macros/` | RTL, one module per file, and the SRAM model |
| `tb/`, `tests/` | testbench, gate-level benches, model tests and cases |
| `model/` | reference model and case generator |
| `constraints/` | SDC of each mode and of the flow |
| `flow/`, `Makefile` | layout scripts and stages |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration, limits and pending list |
| `doc/` | specification, interface, integration notes, review record |
| `runs/` | run table and run records |
