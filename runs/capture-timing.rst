At-speed capture on the release 1.6 layouts
===========================================

The constraints gained the mode ``capture``, which times the capture cycle of scan test at 150 MHz,
launch on capture, with ``test_mode`` and ``rst_n`` high and ``scan_en`` low, the ports at their
functional budgets and no exception of ``func`` that rests on a register's value (see the constraints' notes,
Capture at speed). Sign-off does not run it. ``make check-capture-timing`` timed it flat across the
top and its four partitions for both products, on the final layouts and the extraction of the
incremental build ``b15``. These are the layouts of ``so-ed595d9``: the final netlists and DEFs of
all three levels are the same files, and the SPEF files differ only in their date line. The same
check on ``so-ed595d9``'s own build gave the same table. ``LAYOUT_FLOW`` and ``LAYOUT_SIGNOFF``
named the build's ``flow`` and ``signoff`` folders.

.. code-block:: text

   make check-capture-timing TOP=acamar_dls
   make check-capture-timing TOP=acamar_dls_2k

.. list-table:: Capture at 6.666 ns, slacks in ns, own check on so-ed595d9's extraction
   :header-rows: 1

   * - Product
     - Setup, slow, past the lockup latches
     - Setup failing endpoints
     - Hold, fast
     - Hold failing endpoints
   * - Acamar-DLS
     - +0.522 at ``u_slot_xbar.g_partition[2].level_q[2]``
     - 0
     - +0.036 at ``u_link_in.skid_data_q[15]`` (from an input)
     - 0
   * - Acamar-DLS-2K
     - +0.102 at ``u_slot_xbar.g_partition[0].lane_q[1][19]``
     - 0
     - +0.037 at ``u_link_in.skid_data_q[6]`` (from an input)
     - 0

The setup WNS of both is 0.000 ns, at the 32 lockup latches, which borrow. Setup at the fast corner
and hold at the slow corner pass as well (Acamar-DLS +1.756 and +0.178 ns, Acamar-DLS-2K +1.757 and
+0.171 ns). No path fails, so ``constraints/capture_paths.toml`` lists none and the test program
needs no mask and no slower capture clock. The worst paths are those of ``func`` (+0.522 and +0.102 ns setup,
+0.036 and +0.037 ns hold in the flat timing of the release), since ``test_mode`` changes only the
reset path, which ``rst_n`` held high leaves constant. A first version of the mode left every port
of the top untimed; it gave the same setup and a hold of +0.038 ns on a scan data pin, and was
dropped, because a blanket exception on the ports claims nothing that the functional budgets do not
already cover.

The existing modes resolve exactly as before. The 36 hand-off constraint files that ``make
handoff-sdc`` writes from the changed files (three levels, two grades, ``func``, ``shift`` and
``bist``, slow and fast) are byte for byte those of the release hand-off, and ``write_sdc`` of
``func``, ``shift``, ``bist`` and ``layout`` at each level and grade is identical before and after
the change (24 files).

With ``CAPTURE_PERIOD=6.0`` the check failed on Acamar-DLS, as it must on a negative slack that the
file does not list (the 27 endpoints are 25 paths between registers of the top and two port paths):

.. code-block:: text

   corner  period setup WNS past latch  setup TNS  fails  hold WNS   hold TNS  fails
   slow     6.000    -0.144    -0.144     -1.471     27     0.178      0.000      0
   fast     6.000    -0.000     1.090      0.000      0     0.036      0.000      0
   FAIL corner slow, setup slack -0.144 ns at u_slot_xbar.g_partition[2].level_q[2]$_DFFE_PP0P_/D from u_expand.syn_q[56]$_DFF_P_/Q (top to top, register data), not listed in constraints/capture_paths.toml
   capture timing: FAIL (27 failures)

With the first version of the mode (ports untimed), a trial list at the same period with one entry by
exact name and one pattern on the crossbar's registers took 18 of 25 failures, and the check still
failed on the other 7, which end in ``u_bist_ctrl``. With ``CAPTURE_PERIOD=6.5`` Acamar-DLS-2K
failed on 5 endpoints, the worst -0.064 ns.

Left unchecked: the check does not time a listed path at the slower clock of its entry, and the scan
data pins and lockup latches stay timed in ``capture``, although ``scan_en`` low keeps their data
from being captured.
The partition's ``capture`` mode was read and written back, but not timed alone, and the 140 MHz
grade was not run in ``capture``.
