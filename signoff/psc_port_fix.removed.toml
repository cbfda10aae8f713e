# written by scripts/fix_removed.py from the cells of the frozen layout that the functional ECO's rounds removed;
# make check-fix-removed fails while it differs from the union of the rounds' lists

[frozen]
except = [
    "_47837_",
    "_47838_",
    "_52289_",
    "_57869_",
    "_57871_",
    "_57872_",
    "_57875_",
    "_57876_",
    "_57877_",
    "_57878_",
    "_57879_",
    "_57880_",
    "_57881_",
    "_57882_",
    "_57883_",
    "_57884_",
    "_57885_",
    "_57886_",
    "_57887_",
    "_57888_",
    "_57889_",
    "_57890_",
    "_57891_",
    "_57892_",
    "_57893_",
    "_57894_",
    "_57895_",
    "_57896_",
    "_58174_",
    "_58197_",
    "_58198_",
    "_58199_",
    "_58200_",
    "_58201_",
    "_58203_",
    "_58204_",
    "_58205_",
    "_58206_",
    "_58207_",
    "_58208_",
    "_58209_",
    "_58210_",
    "_58211_",
    "_58214_",
    "_58215_",
    "_58216_",
    "_58218_",
    "_58219_",
    "_58220_",
    "_58221_",
    "_58222_",
    "_58223_",
    "_58224_",
    "_58227_",
    "_58229_",
    "_58230_",
    "_58231_",
    "_58232_",
    "_58233_",
    "_58234_",
    "_58235_",
    "_58236_",
    "_58238_",
    "_58239_",
    "_58240_",
    "_58241_",
    "_58242_",
    "_58245_",
    "_58246_",
    "_58247_",
    "_58248_",
    "_58249_",
    "_58251_",
    "_58252_",
    "_58253_",
    "_58254_",
    "_58255_",
    "_58256_",
    "_58257_",
    "_58258_",
    "_58259_",
    "_58261_",
    "_58262_",
    "_58263_",
    "_58264_",
    "_58265_",
    "_58268_",
    "_58269_",
    "_58270_",
    "_58271_",
    "_58273_",
    "_58274_",
    "_58277_",
    "_58278_",
    "_58279_",
    "_58280_",
    "_58281_",
    "_58282_",
    "_58283_",
    "_58284_",
    "_58285_",
    "_58286_",
    "_58287_",
    "_58288_",
    "_58289_",
    "_58290_",
    "_58291_",
    "_58292_",
    "_58293_",
    "_58294_",
    "_58295_",
    "_58296_",
    "_58297_",
    "_58299_",
    "_58300_",
    "_58301_",
    "_58302_",
    "_58303_",
    "_58304_",
    "_58305_",
    "_58306_",
    "_58307_",
    "_58308_",
    "_58309_",
    "_58310_",
    "_58311_",
    "_58312_",
    "_58313_",
    "_58314_",
    "_58315_",
    "_58316_",
    "_58317_",
    "_58318_",
    "_58319_",
    "_58320_",
    "_58322_",
    "_58323_",
    "_58324_",
    "_58325_",
    "_58326_",
    "_58327_",
    "_58328_",
    "_58329_",
    "_58330_",
    "_58331_",
    "_58332_",
    "_58333_",
    "_58334_",
    "_58335_",
    "_58336_",
    "_58337_",
    "_58338_",
    "_58339_",
    "_59968_",
    "_59970_",
    "_59971_",
    "_59972_",
    "_59973_",
    "_59974_",
    "_59975_",
    "_59976_",
    "_59978_",
    "_59979_",
    "_59982_",
    "_59983_",
    "_59984_",
    "_59985_",
    "_59986_",
    "_59987_",
    "_59988_",
    "_59989_",
    "_59990_",
    "_59991_",
    "_59992_",
    "_59993_",
    "_59994_",
    "_59995_",
    "_59996_",
    "_59997_",
    "_59998_",
    "_59999_",
    "_60000_",
    "_60001_",
    "_60002_",
    "_60003_",
    "_60004_",
    "_60005_",
    "_60006_",
    "_60007_",
    "_60008_",
    "_60009_",
    "_60010_",
    "_60011_",
    "_60012_",
    "_60013_",
    "_60014_",
    "_60015_",
    "_60016_",
    "_60017_",
    "_60019_",
    "_60021_",
    "_60022_",
    "_60023_",
    "_60024_",
    "_60025_",
    "_60026_",
    "_60027_",
    "_60028_",
    "_60029_",
    "_60030_",
    "_60031_",
    "_69112_",
    "_69255_",
    "_69256_",
    "_69257_",
    "_69258_",
    "_69259_",
    "rebuffer1385",
    "rebuffer1386",
    "rebuffer1398",
    "rebuffer3039",
    "remap4258",
    "remap4283",
]
