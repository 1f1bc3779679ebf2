{
  "registers": {
    "rdata0": "u_csr.s_axi_rdata[0]",
    "bresp1": "u_csr.s_axi_bresp[1]"
  },
  "signals": {
    "raf": "u_csr.read_address_full",
    "rdv": "u_csr.read_data_valid",
    "waf": "u_csr.write_address_full",
    "wdf": "u_csr.write_data_full",
    "wrv": "u_csr.write_response_valid",
    "rw0": "u_csr.read_word[0]",
    "rw1": "u_csr.read_word[1]",
    "rw2": "u_csr.read_word[2]",
    "rw3": "u_csr.read_word[3]",
    "rw4": "u_csr.read_word[4]",
    "rw5": "u_csr.read_word[5]",
    "ww0": "u_csr.write_word[0]",
    "ww1": "u_csr.write_word[1]",
    "ww2": "u_csr.write_word[2]",
    "ww3": "u_csr.write_word[3]",
    "ww4": "u_csr.write_word[4]",
    "ww5": "u_csr.write_word[5]",
    "rst": "port:s_axi_aresetn"
  },
  "functions": {
    "read_go": "raf & ~rdv & ~(waf & wdf & ~wrv)",
    "read_id": "~rw5 & rw4 & ~rw3 & ~rw2 & ~rw1 & ~rw0",
    "write_go_reset": "waf & wdf & ~wrv & rst",
    "write_word_5_4_zero": "~ww5 & ~ww4",
    "write_word_3": "ww3",
    "write_word_2": "ww2",
    "axi_reset": "rst"
  },
  "padded": ["axi_reset", "write_go_reset"],
  "gates": [
    {"island": "ch2", "cell": "nand0", "pins": {"A": "read_go", "B": "axi_reset"}},
    {"island": "ch2", "cell": "inv0", "pins": {"A": "ch2.nand0"}},
    {"island": "ch2", "cell": "ao22", "pins": {"A1": "rdata0.D", "A2": "axi_reset", "B1": "read_id", "B2": "ch2.inv0"}, "drives": "rdata0"},
    {"island": "ch0", "cell": "nor0", "pins": {"A": "write_word_3", "B": "write_word_2"}},
    {"island": "ch0", "cell": "nand0", "pins": {"A": "write_word_5_4_zero", "B": "ch0.nor0"}},
    {"island": "ch0", "cell": "ao22", "pins": {"A1": "bresp1.D", "A2": "axi_reset", "B1": "ch0.nand0", "B2": "write_go_reset"}, "drives": "bresp1"}
  ],
  "added_terms": {
    "rdata0": "read_go & rst & read_id",
    "bresp1": "waf & wdf & ~wrv & rst & (ww5 | ww4 | ww3 | ww2)"
  }
}
