Verification
============

The reference model in ``model/zurna`` fixes every rounding point of the
block. ``make vectors`` runs it on the cases of ``model/gen_cases.py`` and
writes one folder per case under ``tests/cases``. The top-level testbench
``tb/zurna_tb.sv`` loads a case, drives the block through its ports only, and
compares every carrier word and every status word with the model.

Case files
----------

Every file is read with ``$readmemh``. Entry 0 of a list file holds the
number of entries that follow.

=====================  ===============================  ====================================
file                   array                            content
=====================  ===============================  ====================================
``memory.hex``         ``logic [255:0] [0:65535]``      initial memory image, with ``@``
                                                        address markers
``config.hex``         ``logic [47:0] [0:4095]``        AHB writes before the first
                                                        descriptor, ``{addr16, data32}``,
                                                        in order; the last one sets
                                                        ``CTRL.ENABLE``
``desc.hex``           ``logic [63:0] [0:1023]``        descriptors in issue order
``status.hex``         ``logic [63:0] [0:1023]``        expected status words in order
``carrier_addr.hex``   ``logic [19:0] [0:65535]``       word address of each expected
                                                        carrier word
``carrier_data.hex``   ``logic [255:0] [0:65535]``      expected carrier words, in the
                                                        same order as the addresses
``p1.hex``             ``logic [31:0] [0:63]``          optional, the P1 symbols of the
                                                        streams, channel in bits 26:24
                                                        and the sample address of the
                                                        metric peak in bits 22:0
=====================  ===============================  ====================================

The testbench memory holds 65,536 words, and every case keeps its addresses
below that. A write to an address outside the carrier words and the
intermediate region of the case is an error.
