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

The geometry is unchanged, so the sign-off figures on the layout of record stand. Sign-off's
two GDS checks ran on the GDS without stamps (``signoff run --only drc,lvs -j 8``, own output
folder, 11 min 26 s; the other checks were not run on it)::

  PASS  lvs          7 of 7 items passed, 295 s
  PASS  drc          3 of 3 items passed, 683 s
          note: the deck ran on 85 of the die's 425 windows; --seed draws others
          note: 78545 markers lie in 12 rules that stock blocks break too, and are not judged
  SIGNOFF PARTIAL openbill_icd (not signed off): 2 passed; not run: lock, design, bench, ...
