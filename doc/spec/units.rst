.. include:: re_path.rst
.. include:: detector.rst
.. include:: reports.rst
.. include:: soft_path.rst
.. include:: polar.rst
.. include:: register_ring.rst
.. include:: floorplan.rst
