# STATUS is read through these registers, whose bits [15:12] now carry the stream busy flags.
u_config.axi_rdata[12]$_DFFE_PP0P_
u_config.axi_rdata[13]$_DFFE_PP0P_
u_config.axi_rdata[14]$_DFFE_PP0P_
u_config.axi_rdata[15]$_DFFE_PP0P_
