=================
Crochet-ORU
=================

Crochet-ORU is the ordered-release and gate-scheduling unit of an eight-port
TSN switch, in IHP SG13G2 at 125 MHz. Its documents are:

* `Crochet-ORU specification <specification.html>`_, the design, its units,
  rules, floorplan and derived sizes
* `Crochet-ORU interface <interface.html>`_, the ports, handshakes and
  registers, enough to verify the block from
* `Crochet-ORU model checking <model_checking.html>`_, the Murphi models of the
  ordering rules and the slice pipeline
* `Crochet-ORU design review <design_review.html>`_, the faults found in the
  plan and in its later change of architecture, and what covers them
* `Crochet-ORU integration notes <integration.html>`_, what the chip team needs
  to place, power, clock, reset and test the block
