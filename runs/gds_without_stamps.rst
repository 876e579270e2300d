GDS without time stamps
=======================

``flow/gds_merge.py`` now writes the GDS with KLayout's time stamps switched off, so that the
same final DEF gives the same GDS byte for byte. Before, each write carried its date in the
library and in every structure, and a rebuilt GDS never matched (the clean-checkout run of
release 1.0 found 1,638 differing bytes, all stamps; ``signoff_2e22668.rst``).

Runs on the final DEF of the layout of record (``make final`` at 2e22668), in the working build:

========================================  ==================================================
Run                                       Result
========================================  ==================================================
two writes to scratch files               same SHA-256 (c221d95b...); 210,394,168 bytes each;
                                          1 min 29 s and 1 min 32 s
``make final`` after the change           only the GDS step reran (99 s); the file equals the
                                          two writes above
against the stamped GDS of the layout     3,822 bytes differ; KLayout's layout comparison
of record (08ad6c89...)                   (``LayoutDiff``) finds the two equal in cells,
                                          shapes, texts and properties, with 276 cells each
========================================  ==================================================

The geometry is unchanged, so the sign-off figures on the layout of record stand. No sign-off
run was made on the GDS without stamps.
