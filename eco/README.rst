==================================
Kilmar-CSS leaky-ionogram revision
==================================

1 Design
========

The leaky-ionogram revision is the ECO revision of Kilmar-CSS. When ``CTRL.LEAKY`` is set, each ionogram bin update takes an eighth off the old value before the power is added (specification section 11, interface section 3.3). The base revision in ``rtl/`` stays as frozen, and both revisions are delivered. The revision's RTL is held here as patches of the frozen RTL, and its layout is made from the routed base layout as an ECO.

2 Patches
=========

Table 1 gives the patches. Each is a unified diff with paths ``a/rtl/...`` and ``b/rtl/...`` against the committed sources.

.. table:: Table 1. Patches

   =====================  ====================================================================================
   Patch                  Change
   =====================  ====================================================================================
   ``leaky_bench.patch``  Bench, reference model, model cases and the ionogram unit test of the revision
                          (section 4).
   ``leaky_rtl.patch``    ``css_host``: the ``LEAKY`` flip-flop on the clock gate of the ``CTRL`` copy, read
                          back at ``CTRL[1]``. ``css_ionogram``: input ``leaky``, synchronizer
                          ``u_leaky_sync`` and the leak term in the adder stage. ``kilmar_css``: the net between
                          them.
   =====================  ====================================================================================

The patch changes the input logic of two groups of existing registers only, ``u_ionogram.sum_q[31:0]`` and ``u_host.hrdata_q[1]``, and adds three flip-flops: ``u_host.leaky``, ``u_ionogram.u_leaky_sync.stage1_q`` and ``stage2_q``. With those three flip-flops tied to 0, the synthesized netlist of the revision was proved equivalent to the base netlist register by register (scan held off), so plain accumulation and every other register are unchanged.

3 Build
=======

The make rules of the revision copy the repository's ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``constraints/`` and ``doc/`` as the last commit holds them (not the work tree) into ``build/leaky/src/``. They apply every ``eco/*.patch`` in name order with ``patch -p1`` in that copy, stop at the first patch that does not apply, and build from the copy. The base sources are never patched in place. A later change of the revision is added as a further patch whose name sorts after the patches it depends on.

By hand, from the repository's root and with ``COPY`` a new folder:

.. code-block:: text

   mkdir COPY && cp -r rtl tb model tests constraints COPY/
   for patch in eco/*.patch; do patch -p1 -d COPY < $patch; done

4 Bench
=======

``leaky_bench.patch`` makes the revision's bench, reference model and cases from the base's, which stay as committed. The model adds the leaky bin update of specification section 11.1 to each frame of a row in the mode in effect at the frame's last sample, and ``Control`` models ``CTRL`` across writes and resets. A case's configuration file now ends with writes made while the samples flow, at a stated sample. Table 2 gives the runs of the twelve that check the leaky mode.

.. table:: Table 2. Runs that check the leaky mode

   ================  ===============================================================================================
   Run               Check
   ================  ===============================================================================================
   ``links_loss``    ``LEAKY`` is set with ``RUN`` and cleared at sample 200,000, between the second and third track
                     frame of every linked context. The eight rows of three frames, with a full-scale first frame,
                     must equal the model's bit for bit, and 682 of their words differ from the base's rows.
   ``registers``     ``CTRL[1]`` written and read back, kept by an ERROR write and by a sample reset.
   ``reset_sample``  ``CTRL`` with ``RUN`` and ``LEAKY`` kept across two sample resets in mid-traffic.
   ``reset_fabric``  ``CTRL[1]`` set while the scanner runs, and 0 after each fabric reset.
   ================  ===============================================================================================

The other model cases now end by reading ``CTRL``. The ionogram unit test adds a leaky row of 255 frames of the largest power, which settles between ``8 x (2^24 - 1)`` and ``2^27 - 1``, a row whose mode changes between frames, and a reset of the unit in mid-row with ``LEAKY`` held, after which the next row is leaky again. No run of the bench resets a domain in mid-row: a row needs a detection, a dwell after ``RUN``, so the bench checks ``CTRL[1]`` across the resets but not the rows after them.

The bench reads its cases from ``tests/cases`` under the folder it runs from, or from the folder that the define ``CASE_DIR`` names, so a run from the repository's root takes the revision's cases with ``CASE_DIR`` set to ``"build/leaky/src/tests/cases"``. On a copy of the sources with both patches applied, every run of the patched bench passed on the patched RTL. On the base RTL the patched bench failed in ``links_loss``, ``registers``, ``reset_sample`` and ``reset_fabric``, and the base bench still passes there. ``make leaky-bench-fails`` repeats the first two.

5 Hold touch-ups
================

``eco/hold_touchups.txt`` names input pins that get a delay cell in the ECO stage, one a line as instance, pin and cell, each with its reason in comments. The stage inserts the cells after its first repair, and places and routes them with the change's other cells, so they count towards the limit of 400 cells. The list is for a hold miss that sign-off finds and the stage's own timing does not.

The stage times the routed change as sign-off does (kit via resistance, 1.12 and 0.88 times the extracted capacitance at the slow and fast corners, port budgets read on those parasitics), and its memory-input hold lies within 10 ps of sign-off's. A hold miss that it reads on a standing cell's pin gets a delay cell there in its routed repair, so the list holds no pin. Row FIFO bank 1's ``A_ADDR[6]`` took a cell on the run-r15 base (run r16), where sign-off read -0.0003 ns and the stage's former timing +0.096 ns; on the base of release 1.1 it reads +0.153 ns at sign-off without the cell.
