Kumasi-TSQ documentation
========================

Kumasi-TSQ is a TCAM search sequencer with result reorder, one per lookaside
channel of a packet processor, implemented in ASAP7.

.. toctree::
   :maxdepth: 1

   specification
   interface
   pipeline
   infrastructure
   protocol_model
   design_review
   floorplan
   integration
   grade_1000
   grade_1000/link_timing
   grade_1000/edge_timing
   compact
   compact/link_timing
   compact/edge_timing
   compact_eco
   low_power
   release
