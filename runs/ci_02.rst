CI on a clean clone with the spare cells and decap
==================================================

A clean clone at commit 5c51e13, with an empty ``build/`` and an empty
``HOME``, ran ``.ci/run`` in 1,529 s (25.5 minutes): 29 passed, 0 failed.
It ran the three checks that release 1.1 added (``spare-check``,
``decap-check`` and ``spare-check-b0``) besides those of run ci_01.

Times of the longer stages, in seconds, read from the run's log:

.. code-block:: text

   synth             21
   place             93
   cts              354
   route            388
   repair            26
   finish             7
   spare-check       10
   decap-check        9
   gds              117
   eco               92
   signoff-function 471
   early            529
   layout-signoff   604

The log itself lay in the build cache of the machine that ran it and was not
committed; run ci_03 repeats the run on a later commit with its log excerpt.
