power-lock-3
============

``signoff run signoff/lpcb.toml --only power,ir`` with its own ``--out``, on
``route-11``'s final database (the frozen branch of ``clean-2``), run again at
the start of a new working day to try the two tool rows again. The command is
still signoff 1.6d and the locked limits are unchanged (the lock was copied
again with ``rsync -rl --exclude pending`` in dry-run and compared, with no
difference). It stops in the same place as in ``power-lock-1`` and
``power-lock-2``, after 347 s:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 347 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 347 s
   SIGNOFF PARTIAL lpcb (not signed off): 0 passed; open: power, ir

The rows stay open as tool rows, and ``make check-ir`` stands in.
