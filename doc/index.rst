=========
Rance-EGR
=========

Rance-EGR is the egress cell read and reorder engine of a 51.2 Tb/s
shared-buffer switch. It reads packets cell by cell from the shared buffer,
puts the returning data back in order and sends it on four 200G egress port
buses. The block is one flat level, ``rance_egr``, in ASAP7 at 1.06 GHz with
24 SRAM macros.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
