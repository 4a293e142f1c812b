===========================================
Chromite-RXEQ function and crossing checks
===========================================

The following table lists the sign-off checks run on the RTL and on the placed netlist, each with
its command. The figures come from the working tree of the commit that adds this record.

==========  ============================================================  ======================
Check       Command (``signoff run signoff/rxeq.toml ...``)               Result
==========  ============================================================  ======================
design      ``--only design,bench``                                       PASS, 14 of 14
bench       ``--only design,bench``                                       PASS, 22 of 22 items,
                                                                          nine runs, turnaround
                                                                          14,388 cycles
coverage    ``--only coverage``                                           PASS, lines 98.98%
                                                                          (1,069 of 1,080),
                                                                          branches 98.14%
                                                                          (422 of 430)
mutants     ``--only lock,design,bench,mutants`` (CI dry run)             PASS, 27 of 30 and
                                                                          18 of 20
crossings   ``--only crossings`` on the placed netlist of run place-2     PASS in func mode,
                                                                          7,883 crossings, none
                                                                          unlisted; shift mode
                                                                          not searched
==========  ============================================================  ======================

The bench runs take 37 to 52 s together as measured by the command, depending on the machine's
load; above 40 s the command notes that gate simulation and mutants slow down. The crossings check
reads structure only: Gray coding, pulse widths and data stability rest on the bench. Crossings
inside the capture macros are not seen by it.

Not run: gate-level simulation, equivalence, the RTL match, structure, and every layout, timing and
deck check after placement.
