S1: first synthesis and the choice of RULES
===========================================

The first synthesis of the full RTL (flow/synth.tcl, flat, ABC at a 900 ps target over RVT, LVT and SLVT)
gave these counts from ``build/fcj/reports/synth_stat.txt``::

    RULES = 8:  107295 1.65E+04 cells    Chip area for module '\fcj': 16470.501120
    RULES = 4:   98057 1.47E+04 cells    Chip area for module '\fcj': 14701.538880

About 26,000 of the cells are flops. Counted by instance prefix at RULES = 8, the configuration unit holds
8,062 flops (7,440 of them rule slot bits), each editor 3,478 (delay line and slip queue), the context
engine 2,001, the event unit 1,749 and each jam engine 1,305. About 10,000 inverters come from the
QN-only flops that the scan swap needs.

Every accepted value of RULES gives more than the 48,000 placed cells of the specification, so RULES is set
to 4, the value nearest to it. The excess over the plan's unit estimates (47,800 at synthesis) is listed in
signoff/pending under ``size_planned_cells``; it is not closed by any value of the parameter.
