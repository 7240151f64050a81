Hulun-XMV
=========

Hulun-XMV is the cross-space keyed move engine of one processor core. It translates the
source and destination of each move in their own address spaces, checks their storage keys,
fetches the source in 256-byte lines from the cache fabric, and stores it as masked 32-byte
beats, in order. The block is one flat ASAP7 level, ``xmv``, closed at 1.0 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   protocol_models
