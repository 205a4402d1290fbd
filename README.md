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
120.24 MHz. Release 1.1 adds a status read at `0x94` as an ECO on release
1.0's routed chip. The deep-buffer derivative (`evb_port_deep`,
`mauke_evb_deep`) has 1024-word banks and will be release 1.2.

![routed chip](doc/figures/mauke_evb_routed.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
ports, registers and ordering rules in [doc/interface.rst](doc/interface.rst),
the review in [doc/design_review.rst](doc/design_review.rst) and the notes
for chip integration in [doc/integration.rst](doc/integration.rst).

## Results

The release 1.1 column is from the release 1.1 run, one
`make signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`dbdaa2e`, which rebuilt release 1.0's partition and chip with release
1.0's checksums and made the ECO chip on them. The derivative column
is from the sign-off runs as reported at commit `f33125d` (both levels built
at `f1d40c4`) and will be renewed by the derivative's release run. Slack is
the worst of both modes and every corner that was run, with 5% OCV.

| target | specification | release 1.1 | derivative |
|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | partition, chip and ECO chip | partition and chip |
| lost fragments, sustained workload | 0 | 0 | 0 |
| output rate, sustained workload | at least 90% | 95.2% | 94.3% |
| partition setup, hold | no negative slack | +0.900, +0.082 ns | +0.133, +0.061 ns |
| chip setup, hold | no negative slack | +0.410, +0.092 ns | +0.276, +0.041 ns |
| flat timing setup, hold | no negative slack | +0.159, +0.082 ns | +0.132, +0.054 ns |
| throttle and busy to pin | 10 ns | +0.417 ns, timed 1.8 ns tighter | |
| `core_clk` insertion, skew | 6.0 ns, 0.8 ns | within 1 ps of release 1.0's 3.216, 0.465 ns | 3.094, 0.523 ns |
| first throttle of the hot spot at 64 words | twice release 1.0's 2982 cycles | | 6308 to 6366 cycles |
| static IR drop, VDD, sum of both levels | 3% | 0.510% | 1.211% |
| drawn mutants caught, chip | 26 of 30 | 27 of 30 | 26 of 30 |
| ECO cells added | at most 40 | 36 | |
| die | derived | 3330 x 3330 um | 3720 x 3720 um |
| power, `+test=workload`, typical | | 153.405 mW | 149.9 mW |

Every figure of these runs, with release 1.0's beside them, is in the run
records: release 1.0 in [runs/release.rst](runs/release.rst), release 1.1 in
[runs/mauke_evb-status_read.rst](runs/mauke_evb-status_read.rst) and the
derivative in [runs/derivative.rst](runs/derivative.rst).
[runs/index.rst](runs/index.rst) lists every run that decided something and
[runs/signoff.csv](runs/signoff.csv) holds the last recorded figures.

## Closed and open

Release 1.0 (commit `6579941`, RTL frozen at `c3d098b`) and release 1.1
are signed off with their hand-off views. Both derivative levels are signed
off on their first full pass and pass the project's own checks. The
derivative's RTL is frozen at commit `39e4386`. The die that the
specification derives from its first synthesis, 3720 x 3720 um with
1284.96 x 1285.20 um partitions, is the derivative chip's outline goal, and
an RTL change from the freeze on needs a reason from a report, a review or a
failing test.

Open:

- four limits of the testbench, each in [signoff/pending](signoff/pending)
  with its reason
- the partition's mutants 0, 13, 24 and 25, argued in
  [runs/evb_port-mutants.rst](runs/evb_port-mutants.rst)
- a draw of the chip's mutants with another seed, 24 of 30 against 26, and
  the status read's test, which reads lane 0's aligned and live flags only
  as 1
  ([runs/mauke_evb-status_read.rst](runs/mauke_evb-status_read.rst))
- the derivative's release run and hand-off views, its throttle's
  write-to-pin time, held only by the testbench's window, and its
  partition's IR drop of 0.863%, four times release 1.0's
  ([runs/derivative.rst](runs/derivative.rst))

## Building and testing

The tools are the `signoff` command (`signoff 1.6d`), which is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools named in [tools/README.rst](tools/README.rst), with the IHP SG13G2 PDK
in `$PDK_ROOT`. `build/` holds every generated file. Runs are held to four
threads, so that they repeat exactly. `LEVEL` stands for one of `evb_port`,
`mauke_evb`, `evb_port_deep` and `mauke_evb_deep`.

| command | what it does |
|---|---|
| `make ci` | the test command: sources, testbench, coverage and mutants at both levels, on the patched sources of release 1.1 and at both derivative levels, three configurations at a time, and the hot spot on a derivative with a stuck bank address bit; both release levels through placement (the partition through routing, for its abstract) with their floorplan checks, equivalence of the placed partition, the derivative partition through placement with its floorplan check, early sign-off of the three placed levels |
| `make signoff` | every level to its filled GDS, sign-off of the two partitions and then of the three chips into `build/signoff/NAME`, and every project check on the three chips; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make handoff` | after `make signoff`, the hand-off views in `build/handoff` (listed in [doc/integration.rst](doc/integration.rst)) |
| `make eco`, `make checks-eco` | release 1.1's ECO chip in `build/mauke_evb-status_read` and its project checks |
| `make deep-source` | the derivative's sources in `build/deep/src` |
| `make place-LEVEL`, `make finish-LEVEL`, `make fill-LEVEL` | one level through placement, through clock tree, routing, metal fill and extraction, and to its merged GDS with Activ and GatPoly fill (the chips' with the seal ring, the derivative chip's with its repair stage) |
| `make floorplan-check`, `make checks-evb_port`, `make checks-mauke_evb`, `make checks-cases`, `make flat-timing`, `make ir-sum` | the project's own checks and their failing cases |
| `make floorplan-check-deep`, `make checks-deep`, `make hotspot-bad` | the same on the derivative after its sign-off runs, and the hot spot's failing case |
| `make sim-bench`, `make pictures` | every testbench run in the simulator, the layout pictures in `doc/figures` |

`.ci/run` runs `make ci` on a clean checkout. On a clean clone of commit
`da5429f` it passed in 16 minutes, while a chip's sign-off ran beside it.
