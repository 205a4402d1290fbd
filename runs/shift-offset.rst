Scan shift with the tester's clock offset
=========================================

Sign-off times scan shift with every tester clock on one edge. Chain 4
starts at ``in0_data[1]`` and runs through ``scan_in_gate`` straight into
core flops of the top, with no lane flop or lockup latch ahead of them, but
the shift constraints timed the pad against ``in0_clk``, and the
integration notes let the tester drive each scan input against its lane's
clock with no relation between the clock pads. The release run timed
``in0_data[1] -> g_output[1].u_path.data_q[1][4]/SCD`` with 0.719 ns of hold
slack at the fast corner and 12.563 ns of setup slack at the slow corner.
A tester that drove ``core_clk`` more than 0.72 ns after ``in0_clk`` would
therefore shift that flop one cycle early.

Check
-----

``make shift-offset-LEVEL`` reads a level's sign-off run (routed netlist,
extraction at the slow and fast corners, the chip's partition views held to
the run's checksums), moves each tester clock in turn 10 ns earlier and
10 ns later than the others with ``set_clock_latency -source``, and fails on
any negative setup or hold slack. Before it was written, a session on the
routed partition showed how the timer treats such a latency. Port delays
against the moved clock follow it, both plain ``-clock`` ones and those of
``at_mean_arrival`` with a reference pin (``cfg_q_head[1]`` hold 0.473 ns at
every offset), the lockup hop moves by the offset (setup 18.902 ns, then
8.902 and 28.902 ns), and the ``-ignore_clock_latency`` bounds stay where
they are (Gray pointer bound 3.087 ns at every offset).

``make shift-offset-bad`` runs the check on the chip with a copy of the old
shift constraints, ``tests/cases/mauke_evb_shift_lane_clock.sdc``. On the
sign-off data it prints::

   tests/cases/mauke_evb_shift_lane_clock.sdc fails as it should:
   FAIL core_clk +10.000 slow hold: WNS -7.992 ns over 1 endpoints, worst in0_data[1] (in0_clk) -> g_output[1].u_path.data_q[1][4]$_DFF_P_/SCD (core_clk)
   FAIL core_clk +10.000 fast hold: WNS -9.281 ns over 1 endpoints, worst in0_data[1] (in0_clk) -> g_output[1].u_path.data_q[1][4]$_DFF_P_/SCD (core_clk)
   FAIL in0_clk -10.000 slow hold: WNS -7.992 ns over 1 endpoints, worst in0_data[1] (in0_clk) -> g_output[1].u_path.data_q[1][4]$_DFF_P_/SCD (core_clk)
   FAIL in0_clk -10.000 fast hold: WNS -9.281 ns over 1 endpoints, worst in0_data[1] (in0_clk) -> g_output[1].u_path.data_q[1][4]$_DFF_P_/SCD (core_clk)

Fix
---

The chip's shift constraints give ``in0_data[1]`` its budget against
``core_clk`` as well, and the integration notes have the tester drive each
scan input against the clock of its chain's first flop, with the clock pads
at most 10 ns apart. The bound is derived there from the lockup latches.

The first form replaced the pad's ``in0_clk`` delays and cut the
``core_clk`` path into lane 0's receiver flop as a false path. Sign-off's
``constrained`` check refused it::

   fail crossings/shift: core_clk to in0_clk: no bound on the paths to u_port0/lane_data[1]; in0_clk to core_clk: no bound on the paths to g_output[1].u_path.data_q[1][4]$_DFF_P_/SCD

A maximum delay cannot bound these paths either, because it counts the
pad's 24 ns input delay and the limits allow 4 ns. The rebuilt chip also
changed once the receiver flop's pin lost its shift-mode hold check: its
``finish.def`` had the checksum ``005d311f...`` in place of release 1.0's
``33b998d2...``, which ``make eco`` requires. The pad therefore keeps its
``in0_clk`` delays for the receiver flop, gets ``core_clk`` delays with
``-add_delay``, and the two pairs of ``in0_clk`` and ``core_clk`` through it,
which carry no shift data, have their hold cut and their setup kept as the
crossing's bound. With that form both rebuilt chips equal their release
checksums (``mauke_evb`` ``33b998d2...``, ``mauke_evb_deep`` ``3c158417...``),
and sign-off's timing groups pass on the chip with 23 exceptions, two more
than before.

Result
------

Sign-off timing runs (``--only timing``) of this branch's build, whose chip
layouts equal the release checksums. "Crossing" is the worst path between
two clocks timed on their edges, over both corners and every offset.

.. list-table::
   :header-rows: 1

   * - level
     - constraints
     - crossing setup (ns)
     - crossing hold (ns)
     - worst hold (ns)
     - result
   * - ``evb_port``
     - unchanged
     - 8.908, lockup hop
     - 10.037, lockup hop
     - 0.082
     - PASS
   * - ``mauke_evb``
     - old (the case)
     - 2.563, ``in0_data[1]`` from ``in0_clk``
     - -9.281, ``in0_data[1]`` from ``in0_clk``
     - -9.281
     - FAIL
   * - ``mauke_evb``
     - new
     - 2.563, ``in0_data[1]`` from ``in0_clk``
     - 11.066, ``scan_lockup_core``
     - 0.091
     - PASS
   * - ``evb_port_deep``
     - unchanged
     - 9.086, lockup hop
     - 9.930, lockup hop
     - 0.061
     - PASS
   * - ``mauke_evb_deep``
     - old (the case)
     - 1.584, ``in0_data[1]`` from ``in0_clk``
     - -8.885, ``in0_data[1]`` from ``in0_clk``
     - -8.885
     - FAIL
   * - ``mauke_evb_deep``
     - new
     - 1.584, ``in0_data[1]`` from ``in0_clk``
     - 10.956, ``scan_lockup_core``
     - 0.083
     - PASS

The tightest hop through a lockup latch is the top's core to transmit hop,
6.607 ns of setup at the slow corner with ``core_clk`` 10 ns late. Flat
timing of the chip passes in both modes with the new constraints. On the
placed layouts of a build of main (chip clocks ideal, wires estimated) the
check passed with the new constraints and failed with the case at the same
path, with 7.443 ns of negative hold slack at the fast corner.

Open
----

* The setup kept on the pad's ``in0_clk`` to ``core_clk`` pair leaves
  1.584 ns at the derivative chip's slow corner with a 10 ns offset. It
  carries no shift data, but the check fails on it if a layout loses that
  margin.
* No whole sign-off run was made. ``runs/signoff.csv`` still holds 21
  exceptions and 794 excepted endpoints for the four chips. The new
  constraints give 23 and 796 on the two chips that were run, so the next
  ``make signoff`` needs ``SIGNOFF_FLAGS=--record``.
* The check was not run on the two ECO chips (``checks-eco``,
  ``checks-busy-tx``), whose layouts were not built, nor at the typical
  corner. The scan shift simulation still drives every clock pad from one
  clock, so no offset is simulated.

The release 1.4 run (``runs/release-1.4.rst``) laid both chips out again
with these constraints and renewed ``runs/signoff.csv`` (23 exceptions at
each chip). The check passed there on all four levels, and its failing case
failed as it must.
