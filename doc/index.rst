Corvo-JD
========

Corvo-JD is the joint detector of one carrier in a TD-SCDMA uplink receiver, built as a hard
block on sky130hd at 75 MHz. It combines the eight antenna streams of the carrier with 2x8
spatial MMSE weights for each of up to four virtual-MIMO groups, runs the channel matched filter
and the despreader, and separates the users by block decision-feedback joint detection in two
passes per data field. It sends 6-bit complex soft decisions for 32 code channels to the decoder.
The block is planned at about 38,000 cells with nine SRAM macros, and the baseband chip places
three copies of it, one per carrier.

.. toctree::
   :maxdepth: 2

   specification
   interface
   floorplan
   integration
   verification
   design_review
