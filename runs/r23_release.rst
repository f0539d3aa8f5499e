r23: clean rebuild and the release run
======================================

r23 repeats r22 (:doc:`r22_clean_rebuild`) on a new machine, since r22's
``--release`` run was cut off before its verdict and its build folder went
with the machine. ``make signoff SIGNOFF_FLAGS="-j 15 --record"`` started
at 08:06:53 at commit e6644c7, in a fresh clone whose ``build/`` was a link
to an empty folder, alone on the machine; ``signoff run
signoff/zurna_ofe.toml --release`` follows on the same build.

The run is under way; this record gives its results once it ends.
