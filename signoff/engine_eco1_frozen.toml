# written by flow/eco_frozen.py from the ECO's change list (make eco1-frozen)
[frozen]
start = "build/engine/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_39403_",
  "_39501_",
  "_39512_",
  "_39514_",
  "_39865_",
  "_39867_",
  "_39868_",
  "_39871_",
  "_39872_",
  "_39874_",
  "_39875_",
  "_39877_",
  "_39878_",
  "_39880_",
  "_39881_",
  "_39883_",
  "_39884_",
  "_39886_",
  "_39887_",
  "_39889_",
  "_39890_",
  "_39891_",
  "_41039_",
  "_41040_",
  "_41804_",
  "_41815_",
  "_41816_",
  "_43129_",
  "_43130_",
  "_43131_",
  "_43132_",
  "_43133_",
  "_43134_",
  "_43135_",
  "_43136_",
  "_43137_",
  "_43140_",
  "_43141_",
  "_43142_",
  "_43143_",
  "_43144_",
  "_43145_",
  "_43146_",
  "_43147_",
  "_43148_",
  "_43149_",
  "_43150_",
  "_43151_",
  "_43184_",
  "_43185_",
  "_43186_",
  "_43187_",
  "_43188_",
  "_43189_",
  "_43190_",
  "_43191_",
  "_43192_",
  "_43633_",
  "_43634_",
  "_43636_",
  "_43637_",
  "_43638_",
  "_43639_",
  "_43640_",
  "_43641_",
  "_43642_",
  "_43643_",
  "_43644_",
  "_43645_",
  "_43646_",
  "_43647_",
  "_43648_",
  "_43649_",
  "_43650_",
  "_43653_",
  "_43654_",
  "_43656_",
  "_43657_",
  "_43658_",
  "_43659_",
  "_43660_",
  "_43661_",
  "_43662_",
  "_43663_",
  "_43664_",
  "_43665_",
  "_43666_",
  "_43667_",
  "_43668_",
  "_43669_",
  "_43670_",
  "_43671_",
  "_43672_",
  "_43673_",
  "_43674_",
  "_65985_",
  "_65998_",
  "_66005_",
  "_66006_",
  "_66024_",
  "_66026_",
  "_66484_",
  "_66498_",
  "_66901_",
  "_66906_",
  "hold11019",
  "hold11077",
  "hold7839",
  "rebuffer1562",
  "rebuffer1563",
  "rebuffer1899",
  "rebuffer1900",
  "rebuffer2361",
  "rebuffer2362",
  "rebuffer512",
  "rebuffer515",
  "remap7480",
  "remap7647",
  "remap7648",
]
reason = "the cells of the channel port schedule's old logic, which the ECO replaces; new cells are named eco1_*, new registers keep their source names"
