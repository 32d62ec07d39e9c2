Run 029: release 1.6 signed off from a clean clone
==================================================

A clone of commit e956e9d with an empty build folder ran ``make signoff``
in one command (07:07 to 12:09, 302 minutes, exit 0). Commit 0be44b7 had
fixed the race of run 028, in which two model-check parts made the same
patched copy at once.

- The three layouts were rebuilt from source in about ten minutes. Their
  DEF files are byte for byte equal to the working tree's of run 028, so
  run 028's figures stand for them.
- The three sign-off runs, the bench, late synchronizer and project check
  parts, the derivative's netlist bench runs and both model checks then ran
  side by side::

    PASS signoff-release72
    PASS signoff-release80
    PASS signoff-compact
    PASS checks-72g
    PASS checks-80g
    PASS checks-compact
    PASS proofs-72g
    PASS proofs-80g

    SIGNOFF PASS fulnek_txcal: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_80g: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fulnek_txcal_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 80 GBd run measured coverage of 97.8% of lines and 96.0% of branches,
and caught 27 of 30 mutants and 19 of 20 control mutants.

Release bars
------------

``signoff run ... -j 4 --release`` was started in the same clone beside
``make signoff``. The 80 GBd grade and the compact derivative passed
(SIGNOFF PASS, 29 passed, record 20 of 20 each). The 72 GBd release run was
killed twice by the kernel's out-of-memory killer (exit 137), with five
sign-off runs on the machine's 47 GB. It had passed every group that it
reached, and its out-of-memory score had been raised so that it, and not a
part of ``make signoff``, would be the one stopped. It has not been run to
its end at release 1.6.

Not run
-------

- The 72 GBd release bars, as above.
- The hand-off views of release 1.6 (``make release72-handoff
  release80-handoff compact-handoff``).
