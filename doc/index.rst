Amboseli-TOF
============

Amboseli-TOF is a photon time-of-flight vertex trigger, built as a hard macro in IHP
SG13G2 for the Level-1 trigger ASIC of the precision timing layer. Its documents are:

* `Specification <specification.html>`_, the design with its floorplan, clocking and
  verification plan,
* `Interface <interface.html>`_, everything seen at the ports and registers,
* `Integration notes <integration.html>`_, for placing the macro on the chip,
* `Design review <design_review.html>`_, the faults found in the plan and their fixes,
* `Release notes <release_notes.html>`_, what each release holds, its figures and the
  checksums of its views.
