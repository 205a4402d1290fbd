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

## Release 1.1

Release 1.1 adds a status read: a configuration read of `0x94` on lane 0
answers the aligned flags, the live set, the throttle registers and the
busy register (see [doc/interface.rst](doc/interface.rst), Status flags). It
is an ECO on release 1.0's routed and filled chip: release 1.0's RTL,
constraints and scripts are unchanged, `make` rebuilds release 1.0's
database and checks it against release 1.0's checksums, the patch
[eco/status_read.patch](eco/status_read.patch) changes a copy of the RTL and
testbench, and the ECO stage
[flow/mauke_evb/eco.tcl](flow/mauke_evb/eco.tcl) adds the cells on that
database. The partition is not touched. Record:
[runs/mauke_evb-status_read.rst](runs/mauke_evb-status_read.rst).

Release 1.1 is commit `dbdaa2e`. One `make signoff SIGNOFF_FLAGS=--record`
from a clean checkout of that commit (the release 1.1 run) rebuilt release
1.0's database with release 1.0's checksums, made the ECO chip on it and gave

```
SIGNOFF PASS evb_port: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
SIGNOFF PASS mauke_evb: 30 passed; not applicable: frozen, rebuilt, faults, record
SIGNOFF PASS mauke_evb-status_read: 31 passed; not applicable: rebuilt, faults, record
```

and every project check passed on both chips. The ECO chip is **signed
off**, and release 1.0's design still builds and signs off from the same
checkout. Every figure below comes from that run.

| ECO target or figure (slow corner, 5% OCV) | specification or target | release 1.0 | ECO chip | source |
|---|---|---|---|---|
| cells added, moved, removed | at most 40, 0, 0 | | 36, 0, 0 | ECO `frozen`, `goals` |
| ports, pins, pin order, outline, placement, clock tree | unchanged | | 0 changes | ECO `frozen` |
| nets rerouted | | | 100 | ECO `frozen` |
| chip setup and hold, both modes, three corners | no negative slack | +0.410 ns, +0.092 ns | +0.410 ns, +0.092 ns | `slack` |
| throttle and busy to pin (timed 1.8 ns tighter) | 10 ns | +0.453 ns | +0.417 ns | `slack` |
| flat timing, func and shift, slow and fast | no negative slack | +0.195 ns, +0.082 ns | +0.159 ns, +0.082 ns | `make flat-timing`, `make checks-eco` |
| equivalence with the patched RTL's synthesis, RTL check | proved | | pass, pass | ECO `equiv`, `rtl` |
| testbench on RTL and netlists, eleven runs | pass | | pass | ECO `bench`, `gatesim` |
| mutants of the patched RTL | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 18 of 20 | `mutants` |
| DRC with density, LVS, antennas, routing, grid | clean | pass | pass | `drc`, `lvs`, `antenna`, `routing`, `grid` |
| Gray buses, clocks, scan shift, four-state reset | as release 1.0 | pass | pass, within 1 ps | `make checks-eco` |
| static IR drop, chip and sum of both levels | 2.0%, 3% | VDD 0.306%, 0.510% | VDD 0.306%, 0.510% | `ir`, `make checks-eco` |
| power, `+test=workload`, typical corner | | 153.402 mW | 153.405 mW | `power` |
| cell area, placed cells | | 321,862 um2, 15,600 | 322,334 um2, 15,640 | `placement` |

![ECO region](doc/figures/mauke_evb_eco_region.png)

The picture shows the gates that the ECO adds beside the register file (in
red). The buffers that carry the far flags stand at the partitions' pins and
in the channels. An earlier run of commit `f5e3b37` gave the same verdicts,
but the IR-drop sum of the ECO chip stopped on its own check of the run's
name, which `dbdaa2e` mends.

## Release 1.0

Release 1.0 is the design and flow of commit `6579941`. One
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of that commit
(the release run, record in [runs/release.rst](runs/release.rst)) gave the
verdicts below. Its Gray-bus and clock checks had read the layout's own
extraction, so commit `bd9ee71` makes them take sign-off's, and they were
run again in the same checkout on the same layouts and sign-off runs. The
figures below are from that pass. The release 1.1 run, which carries the
fix, passed the same checks on release 1.0's rebuilt layout within the
target.

```
SIGNOFF PASS evb_port: 27 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults, record
SIGNOFF PASS mauke_evb: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
```

and every project check passed: flat timing across the hierarchy in both
modes at both corners, Gray buses and clocks from sign-off's parasitics,
floorplans, the IR-drop sum, the four-state reset simulation and scan shift
through all five chains, each with its failing case. The design is
**signed off**.

Every figure below comes from that run unless the source says otherwise.

| target (slow corner, 5% OCV) | specification | measured | source |
|---|---|---|---|
| lost fragments, sustained workload | 0 | 0 at both levels, RTL and final netlists | `bench`, `gatesim`, `+test=workload` |
| output rate, sustained workload | at least 90% | 95.2% | `bench`, `+test=workload` |
| partition setup and hold, both modes, three corners | no negative slack | +0.900 ns, +0.082 ns | partition `slack` |
| chip setup and hold, both modes, three corners | no negative slack | +0.410 ns, +0.092 ns | chip `slack` |
| flat timing across the hierarchy, func and shift, slow and fast | no negative slack | setup +0.195 ns, hold +0.082 ns | `make flat-timing` |
| output lanes against `out*_clk` | 5.6 ns max, -1.2 ns min | met, setup +0.410 ns, hold +2.09 ns | chip `slack` |
| throttle and busy to pin | 10 ns (timed at +0.1 ns, 1.8 ns tighter) | +0.453 ns against the tighter bound | chip `slack` |
| throttle from watermark write | at most 6 core cycles | 4.94 cycles (4 edges and 7.79 ns) | assertions, hand-off timing report |
| `core_clk` insertion and skew, both levels | 6.0 ns from the pad, 0.8 ns | 3.22 ns, 0.465 ns | `make clocks-mauke_evb` |
| lane clock insertion and skew | 3.5 ns, 0.5 ns | 1.63 ns, 0.111 ns | `make clocks-mauke_evb` |
| `tx_clk` insertion and skew, both edges | 3.5 ns, 0.5 ns | 1.98 ns, 0.343 ns (pairs across the edges 0.276 ns) | `make clocks-mauke_evb` |
| Gray buses, all sixteen, slow and fast | 4.0 ns a bit, 1.0 ns spread | 2.52 ns, 0.414 ns | `make gray-mauke_evb` |
| chip DRC, the kit's whole deck with density | clean | pass | chip `drc` |
| partition DRC, LVS, antennas | clean | pass | partition sign-off |
| chip LVS, routing, antennas, grid, electrical | clean | pass | chip sign-off |
| static IR drop, partition and chip | 1.0%, 2.0% | VDD 0.204%, 0.306% | `ir` at both levels |
| static IR drop, sum of both levels | 3% | VDD 0.510%, VSS 0.443% | `make ir-sum` |
| power, `+test=workload`, typical corner | | 153.4 mW (partition 10.65 mW each) | chip `power` |
| die | at most 11,088,900 um2 | 3330 x 3330 um, 11,088,900 um2 | chip `goals` |
| mutants caught, partition draw | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 | partition `mutants` |
| mutants caught, chip draw | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | chip `mutants` |
| partition cells | 30,000 ceiling | 9,323 after synthesis | partition `size` |

Throttle and busy are timed 1.8 ns tighter than the specification on the
setup side: their max output delay is +0.1 ns against the mean clock
arrival instead of -1.684 ns, because sign-off takes no max output delay of
0 or below there. The slack in the table is against the tighter bound.
Sign-off's power figure rests on the activity of `+test=workload` (mode
`func`, typical corner), simulated without cell delays, so glitch power is
left out, and each partition counts with the figure of its own run.

The RTL is frozen at commit `c3d098b`: from there on an RTL change needs
a reason from a report, a review or a failing test. None was needed.

## Closed and open

Closed: the specification, interface and review table; the reference model;
the RTL of both levels; the testbench with eleven runs (ten at release 1.0);
constraints for both modes at both levels; synthesis, scan, floorplans, power
grids, placement, clock trees, routing, density fill and GDS of both levels;
the partition's abstract and timing views per corner; sign-off of both
levels; the project's own checks (floorplan, Gray buses, clocks, flat
timing, IR-drop sum, four-state reset simulation, scan shift through all
five chains), each with a failing case; the hand-off views. Release 1.1:
the status read at `0x94` in the interface, model, bench and RTL patch, the
ECO stage on release 1.0's database with its own sign-off configuration and
targets, the project's checks and hand-off views of the ECO chip, and
`test=registers` at every seed from 1 to 20.

Open, each in [signoff/pending](signoff/pending) with its reason: four
limits of the testbench (deskew lag bound, scan pad values in test mode,
the uncounted words of a transmit reset, the clock gate check that
sign-off's bench rules refuse). The partition's mutants 0, 13, 24 and 25
survive, with the argument for each in
[runs/evb_port-mutants.rst](runs/evb_port-mutants.rst). A draw of the chip's
mutants with another seed (`--seed 2`) catches 24 of 30, below the bar of
26, on release 1.0 and release 1.1 alike; sign-off's own draw is the one
that counts, and the survivors of that other draw have not been worked on.
The status read's test checks lane 0's aligned and live flags only as 1,
because a read is answered only while lane 0 is live.

## Building

The tools are the `signoff` command (`signoff 1.6d`), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every generated file. Runs are held to four
threads, so that they repeat exactly.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, testbench, coverage and mutants at both levels and on the patched sources of release 1.1, both levels through placement (the partition through routing, for its abstract) with their floorplan checks, equivalence of the placed partition, early sign-off of both levels |
| `make signoff` | both levels and the ECO chip to their filled GDS, sign-off of the partition and then of both chips into `build/signoff/NAME`, and every project check on both chips; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`: the hand-off views in `build/handoff` (GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC per mode, pin and pad order, timing reports per mode and corner), for the ECO chip in `build/handoff/mauke_evb-status_read` |
| `make eco` | release 1.1: the patched sources, their synthesis and the ECO stage on release 1.0's chip, with its merged and filled GDS in `build/mauke_evb-status_read` |
| `make checks-eco` | the project's own checks on the ECO chip |
| `make place-evb_port`, `make place-mauke_evb` | synthesis and layout through placement |
| `make finish-evb_port`, `make finish-mauke_evb` | clock trees, routing, metal fill and the final netlist and parasitics |
| `make fill-evb_port`, `make fill-mauke_evb` | the merged GDS with Activ and GatPoly fill (the chip's with its seal ring) |
| `make floorplan-check`, `make checks-evb_port`, `make checks-mauke_evb`, `make checks-cases`, `make flat-timing`, `make ir-sum` | the project's own checks and their failing cases |
| `make sim-bench` | every testbench run in the simulator |
| `make pictures` | the layout pictures in `doc/figures` |

`.ci/run` runs `make ci` on a clean checkout.
