..
   ==========================================================================
   README.rst : changes made in metal on the base layout
   ==========================================================================

=====================
Metal ECO changes
=====================

A change after sign-off can be made in metal alone, on the spare cells of the
signed-off base layout (plan, section 8). The RTL, model and bench stay as
they were signed off, so that make rebuilds the base layout, and the change
stands here as one or more patches. This folder holds no change at present.
Release 1.1 made the BIST-end interrupt this way, and the sources have held
that logic since, so its patch and map live only in the release commit
6e61a4b.

1 Adding a change
=================

Table 1 lists the files that a change brings or edits.

.. table:: Table 1. Files of a change

   ================================  ==========================================
   File                              Contents
   ================================  ==========================================
   ``eco/NN_name.patch``             unified diff from the repository root
                                     (``git diff``, applied with ``-p1``) of
                                     the RTL, model, bench and
                                     ``design.json``
   ``flow/settings/metal_eco.tcl``   the map: each spare cell with the nets
                                     of its pins, and each base pin that moves
                                     to a net of the change
   ``signoff/mau_cluster_eco.toml``  the change's own targets
   ================================  ==========================================

Patches are applied in the order of their names, so the two-digit prefix
``NN`` sets the order. Only the files that ``design.json`` lists, and
``design.json`` itself, are copied to ``build/eco``, so a patch touches
nothing else. ``make eco-sources`` applies the patches and stops at the first
one that does not apply, and ``make synth-eco`` synthesizes the copy into
the reference netlist of the equivalence check.

The map is written from the patched RTL and the base netlist. The spares and
their islands are listed in ``build/layout/spares.txt`` and
``build/layout/spare_islands.txt``. ``make eco-final`` runs the metal ECO
stage into ``build/eco/layout`` and writes the nets that it routed again to
``metal_eco_nets.txt`` there.

2 Targets and sign-off
======================

The goals of ``signoff/mau_cluster_eco.toml`` are set for no change: no cell
added, removed, moved or resized, and no net routed again. A change keeps
the four cell goals at zero and sets ``nets_rerouted`` to the count of the
stage's list, so that a route that takes up more nets fails. A release that
carries the change ships the ECO layout's views. The ``[[rebuilt]]`` tables
then move from ``signoff/mau_cluster.toml`` to the ECO's configuration, and
``make eco-views-commit`` copies the views.

While a patch is present, ``make ci`` also runs the design, bench, coverage
and mutant checks on the copy, and ``make signoff`` signs off the ECO layout
after the base layout. ``make signoff-eco`` runs the ECO's sign-off alone.

When the change is folded into the sources at the next layout, the patch is
removed, the map emptied and ``nets_rerouted`` set back to zero.
