ECO
===

A functional ECO changes the routed database of the release without laying it
out anew. The RTL and the flow of the release stay as they are, so that
``make layout`` still rebuilds the released database, and every change to the
RTL, the testbench or the models is a patch in ``eco/patches/``, which make
applies to a copy of the sources under ``build/eco/src``. *Functional ECO*
(``doc/eco.rst``) describes the method, the stages and the runs so far.

The release is 1.2, and ``eco/patches/`` holds no patch. The patches of
release 1.1, an ECO on the database of release 1.0, are part of the RTL of
release 1.2. Release 1.1 rebuilds from commit 4f70230.

Contents
--------

====================  ========================================================
File                  Contents
====================  ========================================================
``patches/*.patch``   Changes for ``patch -p1`` from the project's root,
                      applied in name order
``build.mk``          Rules of the patched copy, its synthesis, its unit
                      testbenches and its own checks
``design_list.py``    Writes ``build/eco/design.json``, the design list of the
                      patched copy
``layout.mk``         Rules of the ECO's layout stages
====================  ========================================================

Running
-------

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, ``macros/``,
``tests/``, ``design.json`` and the simulator script of the testbench runner
into ``build/eco/src`` and applies the patches there. A patch must apply
exactly, with no fuzz, or the copy is not made. The copy is made again only
when the content of a source or a patch changes. ``build/eco/src/patches.txt``
lists the patches that were applied, with their hashes.

``make eco-synth`` synthesizes the patched RTL with the script and settings
of the release synthesis into ``build/eco/flow/synth/vervain_ra.v``. With no
patch the netlist equals the release synthesis.

The design list of the patched copy takes its RTL from the copy's
``design.json``, and its bench files and runs from the copy's ``tb/bench.f``
and ``tb/runs.txt``, with every path pointing into the copy. Run the patched
testbench from the copy, where it builds under the copy's own ``build/``
folder::

    make eco-src
    build/eco/src/tests/run_bench.sh

``make eco-units`` runs the three unit scripts of ``tests/units`` in the copy
and fails when any of them fails. ``make eco-model`` runs the patched
protocol models.

Checks
------

``make eco-layout`` builds the ECO's layout in ``build/eco/flow`` from the
released routed database in ``build/flow`` and the patched synthesis. The
project's own checks then run on it by the rules of the release, each as
``make eco-CHECK`` (``eco-layout-check``, ``eco-equivalence-check``,
``eco-clock-check``, ``eco-cell-check``, ``eco-netlist-sims``,
``eco-views-check``, ``eco-handoff-views``). These set the variables below,
which you can also give to any check yourself.

=================  ============================  =================================
Variable           ECO value                     Used for
=================  ============================  =================================
``CHECK_FLOW``     ``build/eco/flow``            layout under check
``CHECK_NAME``     ``ECO_NAME``, by default      open items that the gate accepts
                   ``vervain_ra-eco``
``CHECK_RTL``      ``build/eco/src/rtl``         RTL of the equivalence proof
``CHECK_OUT``      ``build/eco/checks``          check reports
``HANDOFF_DIR``    ``build/eco/handoff``         hand-off views
``SIMS_DIR``       ``build/eco/sims``            netlist simulations
=================  ============================  =================================

An ECO needs a sign-off configuration of its own in ``signoff/``, whose open
items are the rows of ``signoff/pending`` that begin with its name. CI does
not build an ECO.
