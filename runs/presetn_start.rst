.. ============================================================================
.. presetn_start.rst    A START withdrawn by presetn, and the case written for it
.. ============================================================================

==========================================
A START withdrawn by presetn
==========================================

Change
======

A change of one line of ``rtl/dwp_apb_regs.sv``, in which ``presetn`` no
longer clears the start request (``start_request_q <= 1'b0`` in the reset
branch replaced by an empty statement), passed every bench run. In all the
cases of the bench the core takes a START within a few ``clk`` cycles of the
write, and the acknowledge clears the request long before the APB side's
reset reaches it, so the reset branch was never the one that cleared it.

Interface section 4.3 says that neither reset alone can start a job. The
``apb_reset`` run (Verification section 3.2) gains a case in which the core
cannot take the START: a job is aborted by ``presetn`` while ``out_ready``
is held low with a row offered, so the core stays in its abort. The next
job is written with START, a second ``presetn`` follows while the row is
still held, and the job registers are written again, so that a request
left standing would start a complete job. ``out_ready`` is then released,
and no address and no row may follow once the core is idle.

Runs
====

Both runs were ``signoff run signoff/dwp.toml --only bench`` with the bench
of this change, on a machine loaded by a ``make signoff`` run at 14 threads.

======================================  ===========================================================
Tree                                    Result
======================================  ===========================================================
Present RTL                             PASS, 16 of 16 items, all twelve runs
RTL with the one-line change            FAIL in ``apb_reset`` alone, 15 of 16 items
======================================  ===========================================================

The failing run printed::

    16458.3 ns  START written and withdrawn by presetn with a row held; 4 rows out
    16525.6 ns  AR address 0780005ec0 length 15 outside the source plane (block 19,411537673)

The changed core took the withdrawn request once it was idle and offered
the withdrawn job's first address 67 ns after the held row was released.

Not run
=======

The sign-off mutant check, which draws its own changes, was not repeated
with this case; its survivors and figures in Verification section 8 are
from the run before it.
