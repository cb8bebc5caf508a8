Metal-only changes
==================

Revision 2 of the released block was built as a metal-only change on the spare cells of release 1.2's layout. Its
RTL and testbench patches (``revision_2/``) are now part of ``rtl/`` and ``tb/``, and every product is laid out from
those sources, so the build and CI no longer run the change or its checks.

The files kept here are the last form in which they ran:

==========================  ==================================================================================
File                        Purpose
==========================  ==================================================================================
``revision_2/rtl.patch``    revision 2 against release 1.2's RTL
``revision_2/tb.patch``     revision 2's testbench against release 1.2's
``eco.mk``                  the change's source copies, synthesis, spare mapping, routing, timing and sign-off,
                            and its own checks of the project (scan shift, reset check, floorplan, spares,
                            withdrawn macro, views and DRC windows)
``fingerprint.mk``          the checks that held rebuilt layouts to release 1.2's base layers, to release 1.3's
                            revision 2 and to release 1.4's 16-entry derivative
==========================  ==================================================================================

They run as ``mk/eco.mk`` and ``mk/fingerprint.mk`` at commit a3eda16, where ``make signoff`` built revision 2 on
the base layout and checked every fingerprint. The spare-cell mapping (``scripts/eco_patch.py``), the stage's
router scripts (``flow/eco.tcl``, ``flow/eco_extract.tcl``, ``flow/eco_timing.tcl``), the sign-off configurations
(``signoff/pbu_eco.toml``, ``signoff/pbu_revision_2.toml``), the fingerprints in ``signoff/`` and the stage's bad
cases in ``tests/eco/`` are kept for the same reason.
