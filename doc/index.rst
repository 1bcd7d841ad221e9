Delphinus-MOD
=============

Delphinus-MOD is a four-lane symbol modulator in IHP SG13G2. It plays a looped
bit pattern as four 12-bit I/Q samples per 7.5 ns cycle, through a
root-raised-cosine filter in each of four hardened lanes.

.. toctree::
   :maxdepth: 2

   specification
   interface
   implementation
   constraints
   verification
   integration
   release_notes
   design_review
