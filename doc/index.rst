Helike-ATTN
===========

Helike-ATTN is the decode-attention tile of a data-center inference accelerator. Four hardened partitions (``attn_part``), each one decode engine with four KV banks of two 256 x 64 SRAMs, sit around a spine in the top level (``attn_tile``) that holds the 16-bank crossbar, its arbiters, the page tracker, the fill distribution, the command distribution, the result packing and the register ring node. The tile is built for ASAP7 with OpenROAD-flow-scripts and closes at 943 ps (1.06 GHz) at SS, 0.63 V, 100 C with 5% OCV, with hold also at FF.

.. toctree::
   :maxdepth: 2

   interface
   arithmetic
   microarchitecture
   page_protocol
   floorplan
   constraints
   model
   testbench
   checks
   design_review
   integration
