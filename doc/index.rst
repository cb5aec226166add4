.. ---------------------------------------------------------------------------
.. index.rst : rx_steer documentation index
.. ---------------------------------------------------------------------------

======================
rx_steer documentation
======================

rx_steer is the receive steering block of a CXL memory-expander controller in
ASAP7.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   budgets
