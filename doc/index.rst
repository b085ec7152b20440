Vector translation unit
=======================

The vector translation unit (``vtu``) translates the elements of remote puts
and gets at one port of the network interface chip into physical addresses,
four elements a cycle, with bound, key and permission checks. It is a flat
ASAP7 block at 1.0625 GHz with 12 SRAMs.

Start with the specification, which describes the design, its floorplan and
its clocking, and derives its sizes and margins. The interface gives every
port, field and register, and the outcome wherever requests meet, and the
testbench is written from it. The integration notes are for the chip team.
The protocol models and the design review record how the miss handling rules
and the plan were checked.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   protocol_models
   design_review
   release
