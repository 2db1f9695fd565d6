.. ============================================================================
.. signoff_rerun_6796821.rst  Sign-off again on release 4's ECO copy
.. ============================================================================

=============================================
Sign-off again on release 4's ECO copy
=============================================

Release 4's sign-off failed its crossings check on eight reset crossings in
the shift mode, because the reset entries of ``signoff/dwp.toml`` named the
functional mode only (``release_6796821.rst``). The entries now name both
modes, and ``signoff/pending`` gives release 4's figures. With no other
change, the same sign-off command ran again on the same ECO copy, from a
clone of commit d57f1e8 with those two files and its ``build`` folder
linked to the release clone's, writing to a folder of its own. It took 22
minutes and ended::

    PASS  crossings    10 of 10 items passed, 123 s
    OPEN  slack        36 of 42 items passed, 228 s
    OPEN  rtl          5 of 6 items passed, 1272 s
    SIGNOFF OPEN dwp (not signed off): 25 passed; open: rtl, slack, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every failure now stands on a row of ``signoff/pending``. The slack items
that failed are the six shift hold items of release 4, with the same
figures (-221.8 ps at SS on 395 endpoints, output hold -144.5 ps at SS on
36 ports), and the RTL comparison gave the same 1,003 registers. The lock
check was not applicable, because the clone has no locked limits beside
it; the repository's limits file equals the locked one.
