=========
pae_slice
=========

.. toctree::
   :maxdepth: 2

   plan
   interface
   lane
   fold
   ingest
   verification
   integration
   design_review
