===========
Malinau-CHM
===========

Malinau-CHM is the 64-channel tracking channel matrix of a space GNSS
receiver, built on IHP SG13G2 at 117.6 MHz. Its documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   spec_band
   spec_datapath
   interface_band
   spec_tracking
   spec_top
   interface
   design_review
   integration
   checks
   eco
