Masvingo-FFT
============

.. toctree::
   :maxdepth: 2

   plan
   interface
   exchange_model
   design_review
   integration
   release
