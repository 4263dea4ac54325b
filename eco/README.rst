ECO
===

Release 1.1 is a functional ECO on the routed database of release 1.0. The
RTL of release 1.0 and its flow stay as they are, so that ``make layout``
still rebuilds the 1.0 database. Every change to the RTL, the testbench or
the models is a patch in ``eco/patches/``, which make applies to a copy of
the sources under ``build/eco/src``.

Contents
--------

==================  ==========================================================
File                Contents
==================  ==========================================================
``patches/*.patch`` Changes for ``patch -p1`` from the project's root, applied
                    in name order
``build.mk``        Rules of the patched copy and its synthesis
``design_list.py``  Writes ``build/eco/design.json``, the design list of the
                    patched copy
``layout.mk``       Rules of the ECO's layout stages
``proposed/``       Patches that are held back and not applied
``proposed/``       Changes that were written but are not applied, each with
                    its reason below
==================  ==========================================================

``proposed/capture_x.patch`` holds the read data of the copy-back, tracker and
read-data SRAMs at zero while test_mode is high, so that a capture never takes
a word that no pattern wrote (review row RV-6). It is not applied. On the
released database it re-points about 4,600 register inputs, every data FIFO
word among them, and the comparison copied about 10,800 cells, four times the
bounds of the ECO, onto agent_clk paths from the SRAMs. A tester masks those
bits instead: the OCC capture run lists them with their flops.

Running
-------

``make eco-src`` copies ``rtl/``, ``tb/``, ``model/``, ``macros/``,
``tests/``, ``design.json`` and the simulator script of the testbench runner
into ``build/eco/src`` and applies the patches there. A patch must apply
exactly, with no fuzz, or the copy is not made. The copy is made again only
when the content of a source or a patch changes. ``build/eco/src/patches.txt``
lists the patches that were applied, with their hashes.

``make eco-synth`` synthesizes the patched RTL with the script and settings
of the 1.0 synthesis into ``build/eco/flow/synth/vervain_ra.v``. With no
patch the netlist equals the 1.0 synthesis.

The design list of the patched copy takes its RTL from the copy's
``design.json``, and its bench files and runs from the copy's ``tb/bench.f``
and ``tb/runs.txt``, with every path pointing into the copy.

Run the patched testbench from the copy, where it builds under the copy's own
``build/`` folder::

    make eco-src
    build/eco/src/tests/run_bench.sh

``make eco-model`` runs the patched protocol models, as ``make model`` runs
those of release 1.0.

Checks and sign-off
-------------------

``make eco-layout`` builds the ECO's layout in ``build/eco/flow`` from the 1.0
routed database in ``build/flow`` and the patched synthesis. The project's own
checks then run on it by the rules of release 1.0, each as ``make eco-CHECK``
(``eco-layout-check``, ``eco-equivalence-check``, ``eco-clock-check``,
``eco-cell-check``, ``eco-netlist-sims``, ``eco-views-check``). These set the
variables below, which you can also give to any check yourself.

==============  ============================  =================================
Variable        ECO value                     Used for
==============  ============================  =================================
``CHECK_FLOW``  ``build/eco/flow``            layout under check
``CHECK_NAME``  ``vervain_ra-eco1``           open items that the gate accepts
``CHECK_RTL``   ``build/eco/src/rtl``         RTL of the equivalence proof
``CHECK_OUT``   ``build/eco/checks``          check reports
``HANDOFF_DIR`` ``build/eco/handoff``         hand-off views
``SIMS_DIR``    ``build/eco/sims``            netlist simulations
==============  ============================  =================================

CI synthesizes the patched copy and runs its function checks
(``make eco-function-checks``: lock, design list, the patched bench with its
run lists, coverage and mutants) beside those of release 1.0. After the 1.0
layout it builds the ECO's layout and runs ``eco-layout-check`` and
``eco-equivalence-check`` on it.

``make handoff`` writes the views of release 1.1 from the ECO's database into
``build/eco/handoff``. ``make handoff-views`` writes those of release 1.0 into
``build/handoff``.

The sign-off configuration of the ECO is ``signoff/vervain_ra_eco1.toml``
(name ``vervain_ra-eco1``). It reads the design list and the bench of the
patched copy, so run ``make eco-src`` before a run of your own. Its open items
are the rows of ``signoff/pending`` whose keys begin with ``vervain_ra-eco1:``.
``make signoff`` builds both layouts, runs the sign-off of release 1.0 on
CPUs 0 to 7 and that of the ECO on CPUs 8 to 14 side by side, and then the
own checks of both. With ``SIGNOFF_FLAGS=--record`` both runs write their
figures to ``runs/signoff.csv``, where each configuration's rows carry its
name. ``make release`` runs the release bars of both on the same build.
