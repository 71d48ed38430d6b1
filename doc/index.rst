Gibbsite-L2C documents
======================

Gibbsite-L2C is the eight-bank L2 cache cluster of a 32-core server processor,
built in ASAP7 for 850 MHz as eight bank tiles and a shared spine.

===========================================  ================================================
document                                     contents
===========================================  ================================================
`Interface specification <interface.rst>`_   ports, registers, packets and the behaviour that
                                             a testbench checks
`Implementation plan <plan.rst>`_            units, search pipeline, memories, budgets,
                                             floorplan, clocks, power and the late change
`Design review <design_review.rst>`_         faults found in the plan, their fixes and the
                                             tests and runs that cover them
`Protocol models <protocol_models.rst>`_     the Murphi models, what they check and what they
                                             leave out
===========================================  ================================================

The runs are kept in ``runs/`` at the top of the repository, as one table of
every run and a short record of each run that decided something.
