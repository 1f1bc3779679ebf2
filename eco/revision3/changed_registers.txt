u_csr.s_axi_bresp[1]$_SDFFE_PP0P_
u_csr.s_axi_rdata[0]$_SDFFE_PP0P_
