============
Cloister-SRP
============

Cloister-SRP is the coordinated spatial-reuse interference predictor of one
radio, a hard macro in ASAP7 at 1.125 GHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
   release_history
