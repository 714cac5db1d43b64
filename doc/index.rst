=========
kura-fcrx
=========

kura-fcrx is a fast-convolution filtered-OFDM uplink receiver for one 100 MHz carrier on four antennas, hardened in
ASAP7 as one flat macro at 1.0 GHz (releases 1.0 and 1.1) and at 1.11 GHz (release 2.0, the grade of 900 ps).

* `Design plan <plan.rst>`_
* `Arithmetic <arithmetic.rst>`_
* `Interface <interface.rst>`_
* `Design review <design_review.rst>`_
* `Integration notes <integration.rst>`_
* `Releases <releases.rst>`_
