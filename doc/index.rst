Sabarmati-REE documents
=======================

* `Sabarmati-REE <specification.html>`_, the specification with its floorplan, clocking and budgets
* `Sabarmati-REE interface <interface.html>`_, what is seen at the ports and in the registers
* `Sabarmati-REE integration notes <integration.html>`_, for the chip team
* `Sabarmati-REE 1 GHz grade integration notes <integration_1ghz.html>`_, what differs in the 1 GHz grade
* `Sabarmati-REE 1.2 integration notes <integration_1_2.html>`_, the spare cells and what differs in release 1.2
* `Sabarmati-REE 1.3 integration notes <integration_1_3.html>`_, the compact outline: its corners, every pin's place, bump sites and what the buffer controller must move
* `Sabarmati-REE 1.4 integration notes <integration_1_4.html>`_, the deep-context derivative: what the buffer manager and the policy block decode differently, register 0x07, its corners, every pin's place and bump sites
* `Sabarmati-REE 1.5 integration notes <integration_1_5.html>`_, the fixed count of evicted contexts: what the policy block sees, and what is and is not new in each fixed design
* `Sabarmati-REE 1.6 integration notes <integration_1_6.html>`_, the mended eviction path: what the policy block sees differently, and what each mended design keeps
* `Sabarmati-REE design review <design_review.html>`_, the faults found in the plan and the runs that cover them
* `Protocol models <models.html>`_, the model-checked granule ownership and slice pipeline
