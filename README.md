# Lunette-DSK

Lunette-DSK is the 400G FlexO lane deskew and alignment-lock engine of a
coherent DSP. It takes eight 64-bit lanes from the demapper on `line_clk`
(1.125 GHz), finds the alignment marker in each lane, aligns every lane to it,
absorbs up to 96 words of skew in one two-clock 128x64 SRAM FIFO per lane, and
delivers the lanes in logical order as one 512-bit word per `host_clk` cycle
(1.0 GHz) to the FlexO deframer. It is one flat block, `lunette_dsk`, in
ASAP7, with a register ring node on `ring_clk` and one clock controller per
fast domain for scan test.

![Routed layout](doc/images/lunette_dsk_routed.png)

The picture shows the routed block of run full-2 (full-3 has the same floorplan) (lane bands west, SRAM rows
north and south with the FIFO logic and deskew controller between them,
crossbar east), drawn by the flow's routed picture stage and reduced to 16
colours.

## Targets and results

The table gives each target of the specification against its latest measured
figure and the run that gave it. Sign-off figures come from run full-3,
`make signoff SIGNOFF_FLAGS=--record` on a clean checkout of commit 123a4b5,
recorded in `runs/signoff.csv`. The installed `signoff` command is the tool
that signs the block off. Run full-3 ended in `SIGNOFF PASS lunette_dsk: 30 passed;
not applicable: frozen, antenna, levels, record`, and every own check of
`make signoff` passed. `signoff/pending` is empty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode, SS, 5% OCV, specification's uncertainty | 0 ps or better | +31.0 ps worst | full-3, 123a4b5 |
| Hold, every mode, SS and FF | 0 ps (6 ps kept for the top) | +12.9 ps worst | full-3, 123a4b5 |
| Port budgets, slew, capacitance, clock checks | the specification's | met | full-3, 123a4b5 |
| Insertion delay and skew, line_clk and host_clk | 350 ps, 80 ps at most | met (clock report) | full-3, 123a4b5 |
| SLVT share | 25% at most | 6.21% | Vt check, full-3, 123a4b5 |
| Outline | die 177.768 x 112.050 um | 177.768 x 112.050 um (19,919 um2) | full-3, 123a4b5 |
| Placed instances | about 50,000 | 50,489 synthesized, 57,028 routed (taps and fill aside) | full-3, 123a4b5 |
| Throughput | 478.7 Gb/s at least | 503.9 Gb/s | full-3, 123a4b5 |
| Latency, most-delayed lane to east output | 14 host cycles at most | 11 host cycles | full-3, 123a4b5 |
| Static IR drop per rail | 2.5% (block share 1.0%) | pass (0.62% in full-2) | full-3, 123a4b5 |
| Power, line-rate workload | estimate | 129.6 mW | full-3, 123a4b5 |
| Routing, DRC and LVS | no marker, stock classes only | clean | full-3, 123a4b5 |
| Equivalence, RTL match, crossings, gate simulation | pass | pass | full-3, 123a4b5 |
| Coverage, mutants, planted faults | the limits' | pass (faults 5 of 5) | full-3, 123a4b5 |
| FIFO clear proof | pass | pass at ratio cap 2 (also 3 and 5; fails at 6) | full-3, 123a4b5 |
| Timing views and stand-alone SDC against flat timing | 1 ps optimistic at most | pass | full-3, 123a4b5 |
| Scan shift through every chain | 16 chains | 16 pass | full-3, 123a4b5 |
| Clock controllers at gate level, routed netlist at SS and FF | 2 pulses, no glitch | pass | full-3, 123a4b5 |

The block is one level, so flat timing across a hierarchy does not apply.

## What is closed and what is open

Closed: the specification, interface document, integration notes and review
record; the reference model; the RTL, frozen at commit 291a9bf; the
self-checking testbench with runs beyond each skew bound (W1); the proof of
the FIFO clear handshake up to a clock ratio of 5 to 1, with five planted
faults that each fail it (W2); the constraints of the three modes and a flow
constraint set that times exactly what they time; the flow from synthesis to
GDS with the power grid and the top's feed model, a repair stage on the
routed block, and the hand-off views (`make handoff`: GDS, LEF, Liberty at SS
and FF, netlists, SPEF, stand-alone SDC of each mode and corner), with the
timing views checked against flat timing and the SDC checked against the
block's own constraints (W4).

Open: the clear handshake fails its proof at a clock ratio of 6 to 1 or more
(`make clear-proof-free-ratio` fails and stays as a listed miss), so the
integration notes bound the ratio at the top; a shorter hold or settle in the
clear is not caught by the proof. Setup slack fell from +98.9 ps (full-1) to
+31.0 ps (full-3) after the flow constraints were made equal to the sign-off modes. The
worst path (lane 5, lock group select into the correlator's adder, 794 ps of
logic) now starts at a register clocked 36 ps after its capture register on
the same tree, less 20 ps of reconvergence credit; it meets the limit, and no
change was made for it.

## Release

Release 1.0 is not yet made. The block is signed off by run full-3 on commit
123a4b5 (`SIGNOFF PASS`, 30 checks, nothing pending), whose figures are in
`runs/signoff.csv`, and `make handoff` built every view in that run. The
run with `signoff run signoff/lunette_dsk.toml --release` has not been run,
so the release bars are not yet shown to hold.

## Building and testing

The test command is

    make ci

which runs the model tests, the document check, the sign-off's `lock`,
`design`, `bench`, `coverage` and `mutants` checks, the flow through global placement
with its gate and floorplan check, the sign-off's early constraint check on
the placed DEF, and the equivalence proof of the placed netlist against the
RTL. `.ci/run` installs what it needs and calls it. `make signoff` rebuilds
the block from a clean checkout to GDS and runs the whole sign-off and the
project's own checks; it needs most of the machine's memory and takes over an
hour.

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
