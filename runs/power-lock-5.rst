power-lock-5
============

``signoff run signoff/lpcb.toml --only power,ir -j 2`` with its own ``--out``,
on ``route-14``'s final database (``clean-4``), run at the start of a new
working day to try the two tool rows again. The command is still signoff 1.6d,
and the locked limits are unchanged: the lock was copied again with
``rsync -rl --exclude pending`` in dry-run and compared, with no difference.
It stops in the same place as in ``power-lock-1`` to ``power-lock-4``, after
312 s:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 312 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 312 s
   SIGNOFF PARTIAL lpcb (not signed off): 0 passed; open: power, ir

The four power and ir rows stay open as tool rows, and ``make check-ir`` stands
in for the drop.
