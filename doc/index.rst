Chiniot-SGR
===========

Chiniot-SGR is the exchange-facing receive block of a trading NIC. It merges
four 64b/66b receive lanes into one 1.125 GHz core clock, checks the venue's
sequence numbers, closes the NIC's open orders against the venue's
acknowledgements, and replays orders on request. It is built in ASAP7 as a
lane partition placed four times and a top level with 12 SRAMs.

.. toctree::
   :maxdepth: 1

   spec
   interface
   structure
   sizing
   floorplan
   models
   verification
   design_review
   integration
   gray_bus
   rtl_freeze
   release
