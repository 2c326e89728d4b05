Platform copy and link test
===========================

The set-up script copies the ASAP7 platform into ``build/platform/asap7`` and leaves out every
file named after the 2048x39 SRAM (its LEF, Liberty and Verilog views; the platform has no GDS of
it). It also drops the shape from the memory generator's list in ``fakeram.cfg``, and refuses the
copy if any file name or file content, packed files included, still names the shape. The copy
holds 193 files.

The link test (``make check-setup``) links two small netlists from ``tests/cases/setup`` against
the copy with OpenROAD. The netlist of a listed shape (256x34) must link, so that a broken copy
cannot pass. The netlist of the 2048x39 must fail because its LEF master is missing.

Results
-------

==============================================  =================================  ========
Platform given to the test                      Outcome                            Exit
==============================================  =================================  ========
``build/platform/asap7`` (the copy)             256x34 links, 2048x39 fails        0
a copy with the 2048x39 views left in           both link, test reports FAIL       1
the kit's own folder (no manifest)              refused before linking             1
==============================================  =================================  ========

The second row is the bad input that shows the test can fail. It was made by hand in
``build/flow_syn/fakecopy`` from the kit's ``lef`` and ``lib`` folders and run with
``flow/setup/test_setup.sh build/flow_syn/fakecopy``.
