[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[17]"]
reason = "ID[19:16], REVISION, reads 0 before release 2.1"
