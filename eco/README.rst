ECO
===

Release 1.1 is a functional ECO on the routed database of release 1.0. The
RTL of release 1.0 and its flow stay as they are, so that ``make layout``
still rebuilds the 1.0 database. Every change to the RTL, the testbench or
the models is a patch in ``eco/patches/``, which make applies to a copy of
the sources under ``build/eco/src``.

Contents
--------

====================  ========================================================
File                  Contents
====================  ========================================================
``patches/*.patch``   Changes for ``patch -p1`` from the project's root,
                      applied in name order
``build.mk``          Rules of the patched copy, its synthesis and its unit
                      testbenches
``design_list.py``    Writes ``build/eco/design.json``, the design list of the
                      patched copy
``layout.mk``         Rules of the ECO's layout stages
``proposed/``         Changes that were written but are not applied, each with
                      its reason below
====================  ========================================================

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

Unit testbenches
----------------

``make eco-units`` runs the three unit scripts of ``tests/units`` in the copy,
as ``make unit-tests`` runs those of release 1.0, pinned to ``FLOW_CPUS``. It
runs all three and fails when any of them fails. Each script builds under the
copy's ``build/`` folder, and you can run one of them there with a seed, for
example ``bash build/eco/src/tests/units/run_link.sh 2``.

The unit benches of release 1.0 leave the ports that the fix adds
unconnected, so ``patches/25_units.patch`` connects them and checks the new
behaviour of each unit against *Vervain-RA interface*, section Kept answers.

=================  ===========================================================
Bench              Checks of release 1.1
=================  ===========================================================
``tb_link_tx``     keep_sent is high for one cycle, on the edge after beat 0
                   of a CopyBack with tag 124 to 127 leaves the pins. Beat 1,
                   a SnoopRespData, another tag and a header that
                   lnk_tx_ready holds raise nothing.
``tb_link_rx``     Only the first CopyBackAck of a keep tag sampled from the
                   edge that takes the tag's report on is marked applied in
                   its queue word, and its line's level rises 3 link cycles
                   after the sampling edge. One sampled an edge before the
                   report, a second one, one after a link reset and one that
                   the full queue drops apply nothing, and a new report
                   lowers the level. The random rounds add keep tags and
                   reports and compare the levels in every cycle.
``tb_agent_core``  A model of link receive marks and raises the levels for
                   every test, and a kept line must be free 2 agent cycles
                   after its level rises. ``keep_acks`` holds the receive
                   queue behind a snoop that waits for the table, and the
                   acknowledgements behind it must free both kept lines and
                   copy-back credits, so that a read of a kept line and a
                   copy-back leave. A keep tag without a kept answer and a
                   repeat each count once in HOME_ERRORS.
=================  ===========================================================

Bit 12 of a CopyBackAck's queue word, which ``tb_link_rx`` compared with the
slot's bit in release 1.0, now carries the applied mark. The control
``no_front_hold`` of ``run_core.sh`` is matched to the answer decision of
release 1.1, which continues on a second line. With the 1.0 pattern only half
of the change applied, and snoop_held passed the broken copy. Six new
controls break link receive, link transmit, the tracker and the resolver, and
each is caught.

On commit a30bdc0 ``make eco-units FLOW_CPUS=12-14`` passed 36, 96 and 50
checks in 47 s. With the 1.0 benches on the same copy, the link script failed
4 checks and the core script 7, because the unconnected level left the
copy-back credits unknown and the acknowledgements unapplied.

The benches leave two cases unchecked. A resend report within 3 link cycles
of an acknowledgement of its tag cannot occur, because a kept answer is sent
at most once in a session. A second CopyBackAck after one that the full queue
dropped raises the level in link receive, as a probe run of ``tb_link_rx``
showed, although the specification says that the kept answer then waits for
the next link reset. The home rules on slot credits and on one CopyBackAck
for each CopyBack both exclude that case.

Checks and sign-off
-------------------

``make eco-layout`` builds the ECO's layout in ``build/eco/flow`` from the 1.0
routed database in ``build/flow`` and the patched synthesis. The project's own
checks then run on it by the rules of release 1.0, each as ``make eco-CHECK``
(``eco-layout-check``, ``eco-equivalence-check``, ``eco-clock-check``,
``eco-cell-check``, ``eco-netlist-sims``, ``eco-views-check``). These set the
variables below, which you can also give to any check yourself.

=================  ============================  =================================
Variable           ECO value                     Used for
=================  ============================  =================================
``CHECK_FLOW``     ``build/eco/flow``            layout under check
``CHECK_NAME``     ``vervain_ra-eco1``           open items that the gate accepts
``CHECK_RTL``      ``build/eco/src/rtl``         RTL of the equivalence proof
``CHECK_OUT``      ``build/eco/checks``          check reports
``HANDOFF_DIR``    ``build/eco/handoff``         hand-off views
``SIMS_DIR``       ``build/eco/sims``            netlist simulations
=================  ============================  =================================

CI synthesizes the patched copy and runs its function checks
(``make eco-function-checks``: lock, design list, the patched bench with its
run lists, coverage and mutants) and its unit testbenches (``make eco-units``)
beside those of release 1.0. After the 1.0 layout it builds the ECO's layout
and runs ``eco-layout-check`` and ``eco-equivalence-check`` on it.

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
