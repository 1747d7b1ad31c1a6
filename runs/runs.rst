Runs
====

Every run that decided something, at either level. WNS and TNS are setup
slack at the slow corner with OCV and uncertainty in; hold is the worst hold
slack at the fast corner. A dash means that the stage does not give the
figure. Each run has a record beside this table.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - depth_partition-01
     - placement
     - +28.5
     - 0
     - not measured
     - -
     - -
     - 183.8 x 73.7 um, 66% after placement
   * - kilim_dpu-01
     - placement
     - -92.0
     - -448
     - not measured
     - -
     - -
     - 530.9 x 331.8 um
   * - kilim_dpu-02
     - placement
     - +121.6
     - 0
     - not measured
     - -
     - -
     - 530.9 x 331.8 um
