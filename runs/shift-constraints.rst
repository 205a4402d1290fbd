Shift-mode constraints across the hierarchy
===========================================

Flat timing of the routed chip, with every partition copy as its own
netlist and sign-off's parasitics of both levels (``make flat-timing``),
failed scan shift at both corners on the layouts of commits ``3dac091``
(partition) and ``ea15b3e`` (chip):

.. code-block:: text

   mode  corner  setup_wns   setup_tns  failing   hold_wns    hold_tns  failing  result
   func  slow        0.127       0.000        0      0.373       0.000        0  PASS
   func  fast        0.312       0.000        0      0.098       0.000        0  PASS
   shift slow       -3.996   -4952.992     2748     -0.700     -35.338      129  FAIL
   shift fast        0.910       0.000        0     -0.321     -24.430      163  FAIL
   FAIL shift slow setup: worst core_rst_n -> u_port2/u_admission.write_length_q[6]$_DFFE_PN0P_/RESET_B
   FAIL shift slow hold: worst u_port1/u_elastic.wr_gray_q[2]$_DFFE_PN0P_/Q -> u_port1/u_elastic.g_pointer_sync[2].u_wr_to_rd.meta_q$_DFF_PN0_/D

Cause
-----

The two levels treated the same pins and paths in two ways.

* Resets. The partition's shift constraints hold ``core_rst_n`` and
  ``lane_rst_n`` at 1 by case analysis, because the tester keeps them high
  while it shifts. The chip's shift constraints gave the raw reset pins the
  functional bound of 4.0 ns instead. In test mode the synchronizers are
  bypassed, so the pins reach every flop directly, and a 4 ns bound over a
  tree of 13,000 reset pins fails by 4 ns.
* Crossings. Both shift files gave all clocks one 40 ns period and no
  crossing bound, so the Gray pointers, the handshake flags and the
  elastic and transmit buffer words were timed as synchronous paths into
  the first synchronizer stages, which are not in the scan chains. Flat
  timing also put the partition's own crossing bounds on each copy only in
  func, and dropped them when it read the shift file.

Fix
---

* ``constraints/evb_port.shift.sdc`` carries the same crossing bounds as
  its func file: ``set_max_delay 4.0 -ignore_clock_latency`` from each
  pointer bit and flag to its first stage and from the buffer words to the
  core clock, with ``set_false_path -hold`` on the same paths. The lockup
  latch hop is left timed, since scan data crosses it in shift.
* ``constraints/mauke_evb.shift.sdc`` carries the transmit buffer bounds of
  its func file and holds ``core_rst_n``, ``tx_rst_n`` and ``in*_rst_n`` at
  1 by case analysis, as the partition does. The ``[[crossing]]`` entry
  that described the reset pins in shift matched nothing after that and was
  removed from ``signoff/mauke_evb.toml`` (sign-off's ``crossings`` check
  fails an entry that matches nothing).
* ``scripts/flat_timing.tcl`` puts the partition's bounds on each copy
  again after it reads the shift constraints.

The reset and test-mode sequence that the tester follows is stated once, in
``doc/integration.rst``.

Result
------

Flat timing on the same layouts and parasitics after the fix:

.. code-block:: text

   mode  corner  setup_wns   setup_tns  failing   hold_wns    hold_tns  failing  result
   func  slow        0.127       0.000        0      0.373       0.000        0  PASS
   func  fast        0.312       0.000        0      0.098       0.000        0  PASS
   shift slow        0.630       0.000        0      0.074       0.000        0  PASS
   shift fast        2.829       0.000        0      0.097       0.000        0  PASS
   FLAT PASS: setup and hold met in func and shift at slow and fast, 4 partition copies flat

Setup includes recovery and hold includes removal. The chip's own
sign-off ``crossings``, ``sdc``, ``exceptions``, ``constrained`` and ``slack``
checks pass on the layout rebuilt with the new constraints (run
``build/so_check/mauke_evb``). The release run's figures are in
``runs/release.rst``.
