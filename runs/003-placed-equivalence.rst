Run 003: equivalence of the placed netlist
==========================================

The placed netlist (scan swapped and stitched, repaired and legalized) is compared with the
RTL in functional mode, with ``scan_en`` held at 0 and the scan outputs taken off both sides.
We first ran it on the units wired by hand, before the top was ready. With the start state
left free, the checker gave up after nine minutes without an answer, because it found no
relation between the registers of the two designs and asked for the reset. Its verdict lines
are kept in ``tools/logs/003-placed-equivalence.txt``.

The job now starts both domains from their resets, held for 8 cycles (the specified minimum
length). That RTL also read past the end of two arrays in ``egc_egress``, which puts x values
into the reference, so we also tried reading an x as a don't-care. Once the egress was
fixed and the top was wired, the full design proved with the reset alone and x values free,
which is the stricter claim, and that is the committed job.

To see that a job can fail, one ``AND2x2`` of the placed netlist was changed to an ``OR2x2``
in a copy. With x read as a don't-care the checker found the difference at once. With x free
it had not answered after 15 minutes, when we stopped it. Only a proof counts as a pass, so the
slow answer costs time but lets no fault through.

===============================================  ====================  ================
Job                                              Verdict               Time
===============================================  ====================  ================
Units wired by hand, start state free            no answer             9 min
Units wired by hand, reset, x as don't-care      proved equal          under 1 min
Same, one gate changed in the netlist            difference found      under 1 min
Full design, reset, x free (committed job)       proved equal          11 s
Same, one gate changed in the netlist            stopped, no answer    15 min
===============================================  ====================  ================
