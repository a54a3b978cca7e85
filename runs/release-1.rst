release-1
=========

``signoff run --release`` on both versions, with their own output folders,
on the final databases of ``route-18`` (``-j 3``, beside a detailed router)
and ``route-eco-11`` (``-j 4``, beside a CI run), at commit eac023f. The
release bars add the comparison of every main figure with runs/signoff.csv
(``record``), and nothing may be open.

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lpcb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The frozen run took 44 minutes and passed every check, the record among them
(every figure within 2% of the one that ``signoff-15`` recorded, a slack
within 2% of the period).

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 211 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS lpcb_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO run took 37 minutes and passed every check, the frozen-layout check
and the record among them (every figure within 2% of ``signoff-eco-11``'s).
No release has been tagged, and the views were not written again for these
runs.
