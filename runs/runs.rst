.. ============================================================================
.. runs.rst             Table of the runs that decided something
.. ============================================================================

==============
Run table
==============

The following table lists every run that decided something, in order. Slack
is at the SS corner in ps, area is standard-cell area in um2. A dash means
that the stage was not reached or the figure does not apply.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - Model, sustained rate
     - cycle model
     - -
     - -
     - -
     - -
     - -
     - -
     - ``model_sustained.rst``
