power-lock-1
============

``signoff run signoff/lpcb.toml --only power,ir -j 4`` and the same for
``signoff/lpcb_eco.toml``, each with its own ``--out``, on the final databases
of ``route-9`` and ``route-eco-6``, after the locked limits were copied again.
The lock now gives 0.0 mW in ``[power.macro_mw]`` for both register files, so
that sign-off takes each at its own Liberty power on the workload. Neither run
produced a figure. The power check stopped after its power script had finished
and written ``power/instances.tsv``, and ir, which takes its power from it, did
not run:

.. code-block:: text

   ERROR power        0 of 1 items passed, 231 s
           error run: power.macro_mw: fakeregfile_64x64 must be a macro of the layout, with a power above zero
   OPEN  ir           0 of 1 items passed, 231 s
   SIGNOFF FAIL lpcb (not signed off): 0 passed; failed: power; open: ir

The ECO run stopped on the same line after 292 s. ``signoff help layout``
describes ``macro_mw`` as power added to each instance of the macro, and the
lock's comment gives 0.0 for that reason, so the refusal is the command's.
Both checks of both configurations stand in signoff/pending as tool rows.

Stand-in reading
----------------

``make check-ir`` now reads the drop twice: with the register files at the
requirements' 1.5 and 2.5 mW, and with them at the power that the stopped run
wrote for them (4.70 to 4.76 mW each, from their Liberty views on the
workload). Its calibration against sign-off is recorded in ``grid-1``. Both
databases give the same figures, since the ECO changes 19 cells:

.. list-table::
   :header-rows: 1

   * - register-file power
     - VDD
     - VSS
     - worst VSS point
   * - required (1.5 and 2.5 mW, 29.5 mW in all)
     - 1.39%
     - 1.63%
     - ``clkbuf_macro_10`` (66.69, 112.86)
   * - Liberty on the workload (80.5 mW in all)
     - 1.90%
     - 2.94%
     - ``u_line_buffer.g_data[0].u_ram.u_macro`` (18.22, 166.27)

Logic power is 23.5 mW. Both rails pass the 3% limit at either power, so the
grid was not changed. The VSS margin at Liberty power is 0.06 points, at the
same north-west register file where the three grid attempts of ``grid-1``
ended. That corner lies 36 um north of the nearest VSS bump site.
