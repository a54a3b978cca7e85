power-lock-6
============

``signoff run signoff/lpcb.toml --only power,ir -D stage=droute -j 2`` with its
own ``--out``, on the detailed-routed database of ``route-17`` (no final
database of the current RTL exists), run at the start of a new working day to
try the two tool rows again. The command is still signoff 1.6d, and the locked
limits are unchanged (``rsync -rlnc --exclude pending`` of the lock against the
repository's copy listed no difference). It stops in the same place as in
``power-lock-1`` to ``power-lock-5``, after 306 s:

.. code-block:: text

   OPEN  power        0 of 1 items passed, 306 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 306 s
   SIGNOFF PARTIAL lpcb (not signed off): 0 passed; open: power, ir

The four power and ir rows stay open as tool rows. ``make check-ir`` was not
run on this database, since it reads the power that a sign-off run of the
final database writes.
