Runs
====

=====================  ================  ==========  ======  ======  ========  =====  ===================  =========================
run                    stage reached     WNS (ns)    TNS     hold    overflow  DRC    area                 note
=====================  ================  ==========  ======  ======  ========  =====  ===================  =========================
synth-real, TAPS = 3   synthesis         not timed   n/a     n/a     n/a       n/a    1,266,957 um2        28,538 cells, macros included
=====================  ================  ==========  ======  ======  ========  =====  ===================  =========================

Synthesis at TAPS = 3
---------------------

The first synthesis of the full RTL (``make flow-synth``, ORFS with the
project's synthesis script, ABC area script, slow-corner Liberty) reported:

.. code-block:: text

       28538 1.27E+06 cells
      Chip area for module '\frc_interp': 1266956.851400

The area includes the eight macros (8 x 93,181 um2 = 745,450 um2), so the
standard cells come to about 521,500 um2 before scan replacement. The count
is 28,538 cells against the specification's estimate of 32,000 placed
instances. Placement adds buffers, so TAPS stays at 3 until a placed count
is known. Only TAPS = 3 has been synthesized.
