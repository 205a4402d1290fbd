# Mauke-EVB

Mauke-EVB is the four-port event-building switch of a detector readout
concentrator chip in IHP SG13G2. Four front ends send event fragments over
source-synchronous byte lanes at 80.16 MHz. Each input port partition
(`evb_port`, placed four times) aligns its lane, deskews it against the other
lanes on the frame marker, admits fragments into four 512-word SRAM queues
under a dynamic-threshold rule and raises its throttle pin before its
buffers run out. The chip top (`mauke_evb`) holds the pad ring, a 4x4
crossbar with a deficit round-robin arbiter per output, the transmit buffers
and the registers, which are written in-band on lane 0. The core runs at
120.24 MHz.

![routed chip](doc/figures/mauke_evb_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
the plan's review in [doc/design_review.rst](doc/design_review.rst) and the
notes for chip integration in [doc/integration.rst](doc/integration.rst).

## Status

The design is **not signed off**. The partition has been through a whole
sign-off run on its routed layout: 27 checks pass, and the mutant bar
(23 of 30 caught, 26 needed) is open. The chip is
routed with its clock trees, and its timing and layout groups of sign-off
pass, and its first whole sign-off run passes every check it finished but
equivalence (since mended), levels and the density rules. Partition figures
come from the build of commit `3dac091`, chip figures from commit `ea15b3e`
(no source of either level changed after them, the testbench aside). The run
records are in [runs/](runs/index.rst), and every open item is listed with its
figure in [signoff/pending](signoff/pending).

| target (slow corner, 5% OCV) | specification | measured | source |
|---|---|---|---|
| lost fragments, sustained workload | 0 | 0 | sign-off bench, `+test=workload` |
| output rate, sustained workload | at least 90% | 95.2% | sign-off bench, `+test=workload` |
| partition setup and hold, both modes and corners | no negative slack | +0.897 ns, +0.098 ns | partition sign-off |
| chip setup and hold, both modes and corners | no negative slack | +0.311 ns, +0.081 ns | chip sign-off `slack` |
| output lanes against `out*_clk`, both corners | 5.6 ns max, -1.2 ns min | met | chip sign-off `slack` |
| throttle and busy to pin | 10 ns | met, +0.45 ns worst | chip sign-off `slack` |
| throttle from watermark write | at most 6 core cycles | 4 edges | RTL assertions in every bench run |
| `core_clk` insertion and skew, both levels | 6.0 ns from the pad, 0.8 ns | 2.60 ns, 0.251 ns | flat analysis of the routed chip |
| lane clock insertion and skew | 3.5 ns, 0.5 ns | 1.56 ns, 0.085 ns | flat analysis of the routed chip |
| `tx_clk` insertion and skew | 3.5 ns, 0.5 ns | 2.05 ns, 0.447 ns (0.977 ns by `make clocks-mauke_evb`, open) | routed chip |
| Gray buses, all sixteen, both corners | 4.0 ns a bit, 1.0 ns spread | 2.05 ns, 0.353 ns | `make gray-mauke_evb` |
| partition DRC, LVS, antennas, IR drop (1.0%) | clean, within limit | pass | partition sign-off |
| chip routing, antennas, grid, electrical | clean | pass | chip sign-off groups |
| chip DRC | the kit's rules, density included | density only: Activ 29.1% (35%), gate poly 14.7% (15%), 26 windows on Metal1 to Metal5 | chip sign-off `drc`, open |
| static IR drop, sum of both levels | 3% | VDD 0.51%, VSS 0.45% (partition 0.21%, chip 0.30%) | both sign-off runs, added by hand |
| mutants caught, chip draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | chip mutant check |
| mutants caught, partition draw | 26 of 30, 14 of 20 | 23 of 30 (open), pass | partition sign-off |
| partition cells | 30,000 ceiling | 8,857 | partition sign-off `size` |

The RTL is frozen at commit `c3d098b`: from there on an RTL change needs
a reason from a report, a review or a failing test.

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL of both levels with 16 descriptors per queue; the testbench with ten
runs; constraints for both modes at both levels; synthesis, scan insertion,
floorplans, power grids, placement, clock trees, routing and GDS of both
levels; the partition's abstract and timing views per corner; whole
sign-off runs of both levels; the project's own checks (floorplan, Gray
buses, clocks, flat timing, IR-drop sum, four-state reset simulation, scan
shift through all five chains), each with a failing case; the equivalence
of the placed partition with its RTL in CI; coverage in CI; RTL freeze;
`make signoff` and `make handoff`.

Open, each in `signoff/pending` with its figure: the partition's mutant bar;
the chip's density fill (Activ and poly) and its DRC; the chip's levels
check; the transmit clock skew as the project's clock report reads it; the
chip's shift-mode constraints, which flat timing finds at odds with the
partition's (resets and lane-to-core crossings); the testbench's own
weaknesses. A whole `make signoff` from a clean checkout has not yet run to
its end.

## Building

The tools are the `signoff` command and the synthesis, layout, simulation
and equivalence tools named in [tools/README.rst](tools/README.rst), with
the IHP SG13G2 PDK in `$PDK_ROOT`. `build/` holds every generated file.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, testbench, coverage and mutants at both levels, both levels through placement (the partition through routing, for its abstract) with their floorplan checks, equivalence of the placed partition, early sign-off of both levels |
| `make place-evb_port`, `make place-mauke_evb` | synthesis and layout through placement |
| `make finish-evb_port`, `make finish-mauke_evb` | clock trees, routing, fill and the final netlist and parasitics |
| `make gds-evb_port`, `make fill-mauke_evb` | the partition's GDS, and the chip's GDS with seal ring and metal fill |
| `make floorplan-check` | floorplan and scan targets of both placed levels |
| `make checks-evb_port`, `make checks-mauke_evb`, `make checks-cases` | Gray-bus and clock reports, scan shift and four-state reset simulations, and their failing cases |
| `make sim-bench` | every testbench run in the simulator |
| `make pictures` | the layout pictures in `doc/figures` |
| `signoff run signoff/NAME.toml --out DIR` | the sign-off of a level, after its GDS is built |

`.ci/run` runs `make ci` on a clean checkout.
