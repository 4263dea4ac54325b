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
==================  ==========================================================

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
