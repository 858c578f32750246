Milkfish-TLA
============

Milkfish-TLA is the tiled-to-linear surface aperture of the display and camera fabric, built in ASAP7 at 1.0 GHz as one top level with four hardened bank partitions.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   design_review
   model_directory
   model_bank
   flow
   flow_top
   checks
