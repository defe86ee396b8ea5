# written by flow/eco_frozen.py from the ECO's change list (make eco2-frozen)
[frozen]
start = "build/engine_rev2/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
  "_41972_",
  "_41973_",
  "_41975_",
  "_41977_",
  "_41979_",
  "_41981_",
  "_41983_",
  "_41984_",
  "_41985_",
  "_41987_",
  "_41989_",
  "_41991_",
  "_41993_",
  "_41995_",
  "_41997_",
  "_41999_",
  "_42001_",
  "_42003_",
  "_42005_",
  "_42007_",
  "_42009_",
  "_42011_",
  "_42013_",
  "_42015_",
  "_42017_",
  "_42019_",
  "_42021_",
  "_42023_",
  "_42025_",
  "_42027_",
  "_42028_",
  "_42029_",
  "_42031_",
  "_42033_",
  "_42035_",
  "_42037_",
  "_42038_",
  "_42039_",
  "_42041_",
  "_42043_",
  "_49880_",
  "_49881_",
  "_49884_",
  "_49885_",
  "_49886_",
  "_49889_",
  "_49890_",
  "_49891_",
  "_49892_",
  "_49893_",
  "_49895_",
  "_49898_",
  "_49899_",
  "_49900_",
  "_49903_",
  "_49904_",
  "_49905_",
  "_49908_",
  "_49911_",
  "_49912_",
  "_49913_",
  "_49915_",
  "_49917_",
  "_49919_",
  "_49920_",
  "_49921_",
  "_49923_",
  "_49925_",
  "_49927_",
  "_66376_",
  "rebuffer1244",
  "rebuffer1245",
]
reason = "the capture logic of the engine's configuration crossing, which the ECO replaces; new cells are named eco2_*, new registers keep their source names"
