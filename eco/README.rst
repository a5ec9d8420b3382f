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
   ``leaky_rtl.patch``    ``css_host``: the ``LEAKY`` flip-flop on the clock gate of the ``CTRL`` copy, read
                          back at ``CTRL[1]``. ``css_ionogram``: input ``leaky``, synchronizer
                          ``u_leaky_sync`` and the leak term in the adder stage. ``kilmar_css``: the net between
                          them.
   =====================  ====================================================================================

The patch changes the input logic of two groups of existing registers only, ``u_ionogram.sum_q[31:0]`` and ``u_host.hrdata_q[1]``, and adds three flip-flops: ``u_host.leaky``, ``u_ionogram.u_leaky_sync.stage1_q`` and ``stage2_q``. With those three flip-flops tied to 0, the synthesized netlist of the revision was proved equivalent to the base netlist register by register (scan held off), so plain accumulation and every other register are unchanged.

3 Build
=======

The make rules of the revision copy the repository's ``rtl/``, ``tb/``, ``model/`` and ``tests/``, with the other sources that the build reads, into ``build/leaky/src/``. They apply every ``eco/*.patch`` in name order with ``patch -p1`` in that copy, stop at the first patch that does not apply, and build from the copy. The base sources are never patched in place. A later change of the revision is added as a further patch whose name sorts after the patches it depends on.

By hand, from the repository's root and with ``COPY`` a new folder:

.. code-block:: text

   mkdir COPY && cp -r rtl tb model tests constraints COPY/
   for patch in eco/*.patch; do patch -p1 -d COPY < $patch; done
