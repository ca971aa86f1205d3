cowes-gemv documents
====================

cowes-gemv is a LoRA GEMV block for decode, built in ASAP7 at 850 MHz as eight ``lane_bank`` partitions under the top ``cowes_gemv``.

* `cowes-gemv specification <spec.rst>`_: the design, its sizes, units, pipeline, floorplan and budgets.
* `Interface of cowes-gemv <interface.rst>`_: ports, packets, arithmetic, resets and the outcome of concurrent requests.
* `Integration notes <integration.rst>`_: clocks, resets, port timing, pins, scan, views and power for the chip.
* `Protocol models <protocol_models.rst>`_: the Murphi models of the miss protocol and what they found.
* `Design review <design_review.rst>`_: the failing cases found in review and their fixes.
