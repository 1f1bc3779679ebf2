# Written by scripts/eco_frozen.py from the ECO's list of removed cells (444); do not edit.
[frozen]
except = [
  "_28206_",
  "_28207_",
  "_28208_",
  "_28210_",
  "_28211_",
  "_28212_",
  "_28214_",
  "_28215_",
  "_28216_",
  "_28217_",
  "_28218_",
  "_28220_",
  "_28221_",
  "_28222_",
  "_28223_",
  "_28224_",
  "_28225_",
  "_28226_",
  "_28227_",
  "_28228_",
  "_28229_",
  "_28230_",
  "_28231_",
  "_28232_",
  "_28233_",
  "_28234_",
  "_28235_",
  "_28236_",
  "_38803_",
  "_38832_",
  "_38833_",
  "_38834_",
  "_38835_",
  "_38836_",
  "_38837_",
  "_38892_",
  "_38897_",
  "_38899_",
  "_38900_",
  "_38902_",
  "_38905_",
  "_38907_",
  "_38908_",
  "_38909_",
  "_38912_",
  "_38913_",
  "_38914_",
  "_38915_",
  "_38916_",
  "_38917_",
  "_38918_",
  "_38919_",
  "_38920_",
  "_38921_",
  "_39194_",
  "_39195_",
  "_39196_",
  "_39197_",
  "_39990_",
  "_39991_",
  "_39992_",
  "_39993_",
  "_39994_",
  "_39995_",
  "_39996_",
  "_39997_",
  "_39998_",
  "_39999_",
  "_40000_",
  "_40001_",
  "_40002_",
  "_40003_",
  "_40004_",
  "_40005_",
  "_40006_",
  "_40007_",
  "_40008_",
  "_40009_",
  "_40010_",
  "_40011_",
  "_40012_",
  "_40013_",
  "_40014_",
  "_40015_",
  "_40016_",
  "_40017_",
  "_40018_",
  "_40019_",
  "_40020_",
  "_40021_",
  "_40022_",
  "_40023_",
  "_40024_",
  "_40025_",
  "_40034_",
  "_40035_",
  "_40047_",
  "_40048_",
  "_40049_",
  "_40050_",
  "_40051_",
  "_40052_",
  "_40053_",
  "_40054_",
  "_40055_",
  "_40056_",
  "_40057_",
  "_40058_",
  "_40059_",
  "_40060_",
  "_40061_",
  "_40062_",
  "_40063_",
  "_40064_",
  "_40065_",
  "_40066_",
  "_40067_",
  "_40068_",
  "_40069_",
  "_40070_",
  "_40071_",
  "_40072_",
  "_40073_",
  "_40074_",
  "_40075_",
  "_40076_",
  "_40077_",
  "_40078_",
  "_40079_",
  "_40080_",
  "_40081_",
  "_40082_",
  "_40083_",
  "_40084_",
  "_40085_",
  "_40086_",
  "_40087_",
  "_40088_",
  "_40089_",
  "_40090_",
  "_40091_",
  "_40092_",
  "_40093_",
  "_40094_",
  "_40095_",
  "_40096_",
  "_40097_",
  "_40098_",
  "_40099_",
  "_40100_",
  "_40101_",
  "_40102_",
  "_40103_",
  "_40104_",
  "_40105_",
  "_40106_",
  "_40107_",
  "_40108_",
  "_40109_",
  "_40110_",
  "_40111_",
  "_40112_",
  "_40113_",
  "_40114_",
  "_40115_",
  "_40116_",
  "_40117_",
  "_40118_",
  "_40119_",
  "_40120_",
  "_40121_",
  "_40122_",
  "_40123_",
  "_40124_",
  "_40125_",
  "_40126_",
  "_40127_",
  "_40128_",
  "_40129_",
  "_40130_",
  "_40131_",
  "_40132_",
  "_40133_",
  "_40134_",
  "_40135_",
  "_40136_",
  "_40137_",
  "_40138_",
  "_40139_",
  "_40140_",
  "_40141_",
  "_40142_",
  "_40143_",
  "_40144_",
  "_40145_",
  "_40146_",
  "_40147_",
  "_40148_",
  "_40149_",
  "_40150_",
  "_40151_",
  "_40152_",
  "_40153_",
  "_40154_",
  "_40155_",
  "_40156_",
  "_40157_",
  "_40158_",
  "_40159_",
  "_40160_",
  "_40161_",
  "_40162_",
  "_40163_",
  "_40858_",
  "_40859_",
  "_40860_",
  "_40861_",
  "_40891_",
  "_40893_",
  "hold13509",
  "hold13515",
  "hold13522",
  "hold13524",
  "hold13526",
  "hold26381",
  "hold26382",
  "hold26627",
  "hold26636",
  "hold26643",
  "hold28134",
  "hold29623",
  "hold29624",
  "hold29724",
  "hold29785",
  "hold29831",
  "load_slew20561",
  "load_slew20562",
  "load_slew20563",
  "load_slew20566",
  "load_slew20942",
  "load_slew20943",
  "load_slew20944",
  "load_slew20945",
  "load_slew20948",
  "load_slew20952",
  "load_slew20953",
  "load_slew20957",
  "load_slew20959",
  "load_slew20961",
  "load_slew20966",
  "load_slew20967",
  "load_slew20968",
  "load_slew20969",
  "load_slew20970",
  "load_slew20971",
  "load_slew20972",
  "load_slew20973",
  "load_slew20974",
  "load_slew20975",
  "load_slew20976",
  "load_slew20977",
  "load_slew20978",
  "load_slew20979",
  "load_slew20981",
  "load_slew20982",
  "load_slew20983",
  "load_slew20984",
  "load_slew20985",
  "load_slew20986",
  "load_slew20987",
  "load_slew20988",
  "load_slew20989",
  "load_slew20995",
  "load_slew20996",
  "load_slew20997",
  "load_slew20998",
  "load_slew20999",
  "load_slew21000",
  "load_slew21001",
  "load_slew21002",
  "load_slew21003",
  "load_slew21004",
  "load_slew21005",
  "load_slew21006",
  "load_slew21007",
  "load_slew21008",
  "load_slew21009",
  "load_slew21010",
  "load_slew21011",
  "load_slew21012",
  "load_slew21013",
  "load_slew21014",
  "load_slew22094",
  "load_slew22096",
  "load_slew22138",
  "load_slew22154",
  "load_slew22155",
  "load_slew22156",
  "load_slew22157",
  "load_slew22349",
  "load_slew22350",
  "load_slew22351",
  "load_slew22352",
  "load_slew22353",
  "load_slew22354",
  "load_slew22355",
  "load_slew22356",
  "load_slew22357",
  "load_slew22358",
  "load_slew22359",
  "load_slew22360",
  "load_slew22361",
  "load_slew22362",
  "load_slew22363",
  "load_slew22364",
  "load_slew22365",
  "load_slew22366",
  "load_slew22367",
  "load_slew22368",
  "load_slew22369",
  "load_slew22370",
  "load_slew22371",
  "load_slew22373",
  "load_slew22374",
  "load_slew22375",
  "load_slew22376",
  "load_slew22377",
  "load_slew22378",
  "load_slew22379",
  "load_slew22381",
  "load_slew22382",
  "load_slew22383",
  "load_slew22384",
  "load_slew22385",
  "load_slew22386",
  "load_slew22387",
  "load_slew22388",
  "load_slew22762",
  "load_slew22763",
  "load_slew22768",
  "load_slew22784",
  "load_slew23109",
  "load_slew23110",
  "load_slew23111",
  "load_slew23112",
  "load_slew23113",
  "load_slew23114",
  "load_slew23115",
  "load_slew23116",
  "load_slew23117",
  "load_slew23118",
  "load_slew23119",
  "load_slew23120",
  "load_slew23121",
  "load_slew23122",
  "load_slew23123",
  "load_slew23124",
  "load_slew23125",
  "load_slew23126",
  "load_slew23127",
  "load_slew23128",
  "load_slew23129",
  "load_slew23130",
  "load_slew23131",
  "load_slew23684",
  "load_slew24806",
  "load_slew25231",
  "load_slew25232",
  "load_slew25236",
  "load_slew25326",
  "load_slew25328",
  "load_slew25339",
  "load_slew25344",
  "load_slew25400",
  "load_slew25403",
  "load_slew25426",
  "load_slew25428",
  "load_slew25430",
  "load_slew25440",
  "load_slew25441",
  "load_slew25442",
  "load_slew25443",
  "load_slew25444",
  "load_slew25464",
  "load_slew25657",
  "load_slew25675",
  "load_slew25695",
  "rebuffer12050",
  "rebuffer12051",
  "rebuffer12519",
  "rebuffer3589",
  "rebuffer3591",
  "rebuffer3593",
  "rebuffer3597",
  "rebuffer3599",
  "rebuffer3601",
  "rebuffer3603",
  "rebuffer3605",
  "rebuffer3609",
  "rebuffer3611",
  "rebuffer3614",
  "rebuffer3615",
  "rebuffer3621",
  "rebuffer3623",
  "rebuffer3627",
  "rebuffer3629",
  "rebuffer3631",
  "rebuffer3633",
  "rebuffer3639",
  "rebuffer3640",
  "rebuffer3641",
  "rebuffer3646",
  "rebuffer3651",
  "rebuffer7260",
  "rebuffer7356",
  "rebuffer7499",
  "rebuffer7500",
  "rebuffer7563",
  "rebuffer7564",
  "rebuffer7565",
  "rebuffer7566",
  "rebuffer9064",
  "rebuffer9065",
  "rebuffer9066",
  "rebuffer9067",
  "rebuffer9068",
  "rebuffer9069",
  "rebuffer9070",
  "rebuffer9071",
  "rebuffer9072",
  "rebuffer9073",
  "rebuffer9074",
  "rebuffer9075",
  "rebuffer9076",
  "rebuffer9077",
  "rebuffer9078",
  "rebuffer9079",
  "rebuffer9080",
  "rebuffer9081",
  "rebuffer9082",
  "rebuffer9083",
  "rebuffer9084",
  "rebuffer9085",
  "rebuffer9086",
]
