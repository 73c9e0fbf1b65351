Release 1.2 attempt: stopped by memory
=======================================

Run ``r04``: ``make -k -j4 signoff SIGNOFF_FLAGS=--release THREADS=8
TOP_THREADS=8`` in a fresh clone of commit ``c8e1a91`` with an empty
``build/``, started at 02:18 and stopped at 03:30 (UTC) without a verdict for
the release. A first start at ``-j5`` on ``f26bfd0`` at 02:02 had lost
``mre_slice_spare`` and ``mre_slice``'s routing check to the kernel's
out-of-memory killer within 20 minutes, while the project's own checks of four
layouts ran beside it, and was stopped.

In ``r04`` three sign-off processes were killed by the out-of-memory killer
(``dmesg``: python3 at 4.7 and 4.2 GB, openroad at 4.1 GB):
``mre_slice_metal``, ``mre_top`` and ``mre_top_spare``. The build then held
about 36 GB of the machine's 47 GB with four sign-off runs (three of them tops)
and their simulator and timer processes; a further sign-off run of a top in
the development build had been started beside it. The session's tool restart
then ended the remaining runs.

What it did show, before it stopped:

::

    SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice_spare: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each with ``--release`` and with ``record`` passed. The DEFs of revision A's
slice and top, revision B's slice and the 1.1 GHz grade's slice and top came
out equal to release 1.1's (run ``r03``), compared without their header lines;
revision B's top had not been built yet. The spare base's slice and revision
C's slice came out equal to the development build's (runs ``sp01`` and
``m01``).

Not done: the release's sign-off of mre_slice_eco, the five tops and revision
C's slice, the own checks of every configuration, and ``make handoff``. Release
1.2 is therefore not made; release 1.1 (commit ``2712b9c``) stands.

For the next attempt: nothing else may run on the machine, and ``make -k -j3
signoff`` keeps at most three sign-off runs at a time, as release 1.1 had at
most three tops at once. Release 1.1's six configurations took 98 minutes at
``-j4``; ten at ``-j3`` need about three hours.
