include = "signoff/koeiachain_nhr.limits.toml"
design = "designs/koeiachain_nhr.json"

[files]
synth = "build/koeiachain_nhr/synth/koeiachain_nhr.v"
def = "build/koeiachain_nhr/final/koeiachain_nhr.def"
gds = "build/koeiachain_nhr/final/koeiachain_nhr.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "nhr_slice"
lef = "build/nhr_slice/views/nhr_slice.lef"
gds = "build/nhr_slice/final/nhr_slice.gds"
lib = { slow = "build/nhr_slice/views/nhr_slice_SS.lib", typical = "build/nhr_slice/views/nhr_slice_TT.lib", fast = "build/nhr_slice/views/nhr_slice_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/koeiachain_nhr.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/koeiachain_nhr.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's chains stitched after global placement"

[[allow]]
what = "unread_input"
reason = "bits 39 to 0 of a lookup descriptor are reserved and ignored (Koeiachain-NHR interface, Descriptors); only port 0, which also takes table writes, reads them"
names = [
  "ing_desc[96]", "ing_desc[97]", "ing_desc[98]", "ing_desc[99]", "ing_desc[100]", "ing_desc[101]", "ing_desc[102]", "ing_desc[103]", "ing_desc[104]", "ing_desc[105]",
  "ing_desc[106]", "ing_desc[107]", "ing_desc[108]", "ing_desc[109]", "ing_desc[110]", "ing_desc[111]", "ing_desc[112]", "ing_desc[113]", "ing_desc[114]", "ing_desc[115]",
  "ing_desc[116]", "ing_desc[117]", "ing_desc[118]", "ing_desc[119]", "ing_desc[120]", "ing_desc[121]", "ing_desc[122]", "ing_desc[123]", "ing_desc[124]", "ing_desc[125]",
  "ing_desc[126]", "ing_desc[127]", "ing_desc[128]", "ing_desc[129]", "ing_desc[130]", "ing_desc[131]", "ing_desc[132]", "ing_desc[133]", "ing_desc[134]", "ing_desc[135]",
  "ing_desc[192]", "ing_desc[193]", "ing_desc[194]", "ing_desc[195]", "ing_desc[196]", "ing_desc[197]", "ing_desc[198]", "ing_desc[199]", "ing_desc[200]", "ing_desc[201]",
  "ing_desc[202]", "ing_desc[203]", "ing_desc[204]", "ing_desc[205]", "ing_desc[206]", "ing_desc[207]", "ing_desc[208]", "ing_desc[209]", "ing_desc[210]", "ing_desc[211]",
  "ing_desc[212]", "ing_desc[213]", "ing_desc[214]", "ing_desc[215]", "ing_desc[216]", "ing_desc[217]", "ing_desc[218]", "ing_desc[219]", "ing_desc[220]", "ing_desc[221]",
  "ing_desc[222]", "ing_desc[223]", "ing_desc[224]", "ing_desc[225]", "ing_desc[226]", "ing_desc[227]", "ing_desc[228]", "ing_desc[229]", "ing_desc[230]", "ing_desc[231]",
  "ing_desc[288]", "ing_desc[289]", "ing_desc[290]", "ing_desc[291]", "ing_desc[292]", "ing_desc[293]", "ing_desc[294]", "ing_desc[295]", "ing_desc[296]", "ing_desc[297]",
  "ing_desc[298]", "ing_desc[299]", "ing_desc[300]", "ing_desc[301]", "ing_desc[302]", "ing_desc[303]", "ing_desc[304]", "ing_desc[305]", "ing_desc[306]", "ing_desc[307]",
  "ing_desc[308]", "ing_desc[309]", "ing_desc[310]", "ing_desc[311]", "ing_desc[312]", "ing_desc[313]", "ing_desc[314]", "ing_desc[315]", "ing_desc[316]", "ing_desc[317]",
  "ing_desc[318]", "ing_desc[319]", "ing_desc[320]", "ing_desc[321]", "ing_desc[322]", "ing_desc[323]", "ing_desc[324]", "ing_desc[325]", "ing_desc[326]", "ing_desc[327]",
  "ing_desc[384]", "ing_desc[385]", "ing_desc[386]", "ing_desc[387]", "ing_desc[388]", "ing_desc[389]", "ing_desc[390]", "ing_desc[391]", "ing_desc[392]", "ing_desc[393]",
  "ing_desc[394]", "ing_desc[395]", "ing_desc[396]", "ing_desc[397]", "ing_desc[398]", "ing_desc[399]", "ing_desc[400]", "ing_desc[401]", "ing_desc[402]", "ing_desc[403]",
  "ing_desc[404]", "ing_desc[405]", "ing_desc[406]", "ing_desc[407]", "ing_desc[408]", "ing_desc[409]", "ing_desc[410]", "ing_desc[411]", "ing_desc[412]", "ing_desc[413]",
  "ing_desc[414]", "ing_desc[415]", "ing_desc[416]", "ing_desc[417]", "ing_desc[418]", "ing_desc[419]", "ing_desc[420]", "ing_desc[421]", "ing_desc[422]", "ing_desc[423]",
  "ing_desc[480]", "ing_desc[481]", "ing_desc[482]", "ing_desc[483]", "ing_desc[484]", "ing_desc[485]", "ing_desc[486]", "ing_desc[487]", "ing_desc[488]", "ing_desc[489]",
  "ing_desc[490]", "ing_desc[491]", "ing_desc[492]", "ing_desc[493]", "ing_desc[494]", "ing_desc[495]", "ing_desc[496]", "ing_desc[497]", "ing_desc[498]", "ing_desc[499]",
  "ing_desc[500]", "ing_desc[501]", "ing_desc[502]", "ing_desc[503]", "ing_desc[504]", "ing_desc[505]", "ing_desc[506]", "ing_desc[507]", "ing_desc[508]", "ing_desc[509]",
  "ing_desc[510]", "ing_desc[511]", "ing_desc[512]", "ing_desc[513]", "ing_desc[514]", "ing_desc[515]", "ing_desc[516]", "ing_desc[517]", "ing_desc[518]", "ing_desc[519]",
  "ing_desc[576]", "ing_desc[577]", "ing_desc[578]", "ing_desc[579]", "ing_desc[580]", "ing_desc[581]", "ing_desc[582]", "ing_desc[583]", "ing_desc[584]", "ing_desc[585]",
  "ing_desc[586]", "ing_desc[587]", "ing_desc[588]", "ing_desc[589]", "ing_desc[590]", "ing_desc[591]", "ing_desc[592]", "ing_desc[593]", "ing_desc[594]", "ing_desc[595]",
  "ing_desc[596]", "ing_desc[597]", "ing_desc[598]", "ing_desc[599]", "ing_desc[600]", "ing_desc[601]", "ing_desc[602]", "ing_desc[603]", "ing_desc[604]", "ing_desc[605]",
  "ing_desc[606]", "ing_desc[607]", "ing_desc[608]", "ing_desc[609]", "ing_desc[610]", "ing_desc[611]", "ing_desc[612]", "ing_desc[613]", "ing_desc[614]", "ing_desc[615]",
  "ing_desc[672]", "ing_desc[673]", "ing_desc[674]", "ing_desc[675]", "ing_desc[676]", "ing_desc[677]", "ing_desc[678]", "ing_desc[679]", "ing_desc[680]", "ing_desc[681]",
  "ing_desc[682]", "ing_desc[683]", "ing_desc[684]", "ing_desc[685]", "ing_desc[686]", "ing_desc[687]", "ing_desc[688]", "ing_desc[689]", "ing_desc[690]", "ing_desc[691]",
  "ing_desc[692]", "ing_desc[693]", "ing_desc[694]", "ing_desc[695]", "ing_desc[696]", "ing_desc[697]", "ing_desc[698]", "ing_desc[699]", "ing_desc[700]", "ing_desc[701]",
  "ing_desc[702]", "ing_desc[703]", "ing_desc[704]", "ing_desc[705]", "ing_desc[706]", "ing_desc[707]", "ing_desc[708]", "ing_desc[709]", "ing_desc[710]", "ing_desc[711]",
  "ing_desc[768]", "ing_desc[769]", "ing_desc[770]", "ing_desc[771]", "ing_desc[772]", "ing_desc[773]", "ing_desc[774]", "ing_desc[775]", "ing_desc[776]", "ing_desc[777]",
  "ing_desc[778]", "ing_desc[779]", "ing_desc[780]", "ing_desc[781]", "ing_desc[782]", "ing_desc[783]", "ing_desc[784]", "ing_desc[785]", "ing_desc[786]", "ing_desc[787]",
  "ing_desc[788]", "ing_desc[789]", "ing_desc[790]", "ing_desc[791]", "ing_desc[792]", "ing_desc[793]", "ing_desc[794]", "ing_desc[795]", "ing_desc[796]", "ing_desc[797]",
  "ing_desc[798]", "ing_desc[799]", "ing_desc[800]", "ing_desc[801]", "ing_desc[802]", "ing_desc[803]", "ing_desc[804]", "ing_desc[805]", "ing_desc[806]", "ing_desc[807]",
  "ing_desc[864]", "ing_desc[865]", "ing_desc[866]", "ing_desc[867]", "ing_desc[868]", "ing_desc[869]", "ing_desc[870]", "ing_desc[871]", "ing_desc[872]", "ing_desc[873]",
  "ing_desc[874]", "ing_desc[875]", "ing_desc[876]", "ing_desc[877]", "ing_desc[878]", "ing_desc[879]", "ing_desc[880]", "ing_desc[881]", "ing_desc[882]", "ing_desc[883]",
  "ing_desc[884]", "ing_desc[885]", "ing_desc[886]", "ing_desc[887]", "ing_desc[888]", "ing_desc[889]", "ing_desc[890]", "ing_desc[891]", "ing_desc[892]", "ing_desc[893]",
  "ing_desc[894]", "ing_desc[895]", "ing_desc[896]", "ing_desc[897]", "ing_desc[898]", "ing_desc[899]", "ing_desc[900]", "ing_desc[901]", "ing_desc[902]", "ing_desc[903]",
  "ing_desc[960]", "ing_desc[961]", "ing_desc[962]", "ing_desc[963]", "ing_desc[964]", "ing_desc[965]", "ing_desc[966]", "ing_desc[967]", "ing_desc[968]", "ing_desc[969]",
  "ing_desc[970]", "ing_desc[971]", "ing_desc[972]", "ing_desc[973]", "ing_desc[974]", "ing_desc[975]", "ing_desc[976]", "ing_desc[977]", "ing_desc[978]", "ing_desc[979]",
  "ing_desc[980]", "ing_desc[981]", "ing_desc[982]", "ing_desc[983]", "ing_desc[984]", "ing_desc[985]", "ing_desc[986]", "ing_desc[987]", "ing_desc[988]", "ing_desc[989]",
  "ing_desc[990]", "ing_desc[991]", "ing_desc[992]", "ing_desc[993]", "ing_desc[994]", "ing_desc[995]", "ing_desc[996]", "ing_desc[997]", "ing_desc[998]", "ing_desc[999]",
  "ing_desc[1056]", "ing_desc[1057]", "ing_desc[1058]", "ing_desc[1059]", "ing_desc[1060]", "ing_desc[1061]", "ing_desc[1062]", "ing_desc[1063]", "ing_desc[1064]", "ing_desc[1065]",
  "ing_desc[1066]", "ing_desc[1067]", "ing_desc[1068]", "ing_desc[1069]", "ing_desc[1070]", "ing_desc[1071]", "ing_desc[1072]", "ing_desc[1073]", "ing_desc[1074]", "ing_desc[1075]",
  "ing_desc[1076]", "ing_desc[1077]", "ing_desc[1078]", "ing_desc[1079]", "ing_desc[1080]", "ing_desc[1081]", "ing_desc[1082]", "ing_desc[1083]", "ing_desc[1084]", "ing_desc[1085]",
  "ing_desc[1086]", "ing_desc[1087]", "ing_desc[1088]", "ing_desc[1089]", "ing_desc[1090]", "ing_desc[1091]", "ing_desc[1092]", "ing_desc[1093]", "ing_desc[1094]", "ing_desc[1095]",
  "ing_desc[1152]", "ing_desc[1153]", "ing_desc[1154]", "ing_desc[1155]", "ing_desc[1156]", "ing_desc[1157]", "ing_desc[1158]", "ing_desc[1159]", "ing_desc[1160]", "ing_desc[1161]",
  "ing_desc[1162]", "ing_desc[1163]", "ing_desc[1164]", "ing_desc[1165]", "ing_desc[1166]", "ing_desc[1167]", "ing_desc[1168]", "ing_desc[1169]", "ing_desc[1170]", "ing_desc[1171]",
  "ing_desc[1172]", "ing_desc[1173]", "ing_desc[1174]", "ing_desc[1175]", "ing_desc[1176]", "ing_desc[1177]", "ing_desc[1178]", "ing_desc[1179]", "ing_desc[1180]", "ing_desc[1181]",
  "ing_desc[1182]", "ing_desc[1183]", "ing_desc[1184]", "ing_desc[1185]", "ing_desc[1186]", "ing_desc[1187]", "ing_desc[1188]", "ing_desc[1189]", "ing_desc[1190]", "ing_desc[1191]",
  "ing_desc[1248]", "ing_desc[1249]", "ing_desc[1250]", "ing_desc[1251]", "ing_desc[1252]", "ing_desc[1253]", "ing_desc[1254]", "ing_desc[1255]", "ing_desc[1256]", "ing_desc[1257]",
  "ing_desc[1258]", "ing_desc[1259]", "ing_desc[1260]", "ing_desc[1261]", "ing_desc[1262]", "ing_desc[1263]", "ing_desc[1264]", "ing_desc[1265]", "ing_desc[1266]", "ing_desc[1267]",
  "ing_desc[1268]", "ing_desc[1269]", "ing_desc[1270]", "ing_desc[1271]", "ing_desc[1272]", "ing_desc[1273]", "ing_desc[1274]", "ing_desc[1275]", "ing_desc[1276]", "ing_desc[1277]",
  "ing_desc[1278]", "ing_desc[1279]", "ing_desc[1280]", "ing_desc[1281]", "ing_desc[1282]", "ing_desc[1283]", "ing_desc[1284]", "ing_desc[1285]", "ing_desc[1286]", "ing_desc[1287]",
  "ing_desc[1344]", "ing_desc[1345]", "ing_desc[1346]", "ing_desc[1347]", "ing_desc[1348]", "ing_desc[1349]", "ing_desc[1350]", "ing_desc[1351]", "ing_desc[1352]", "ing_desc[1353]",
  "ing_desc[1354]", "ing_desc[1355]", "ing_desc[1356]", "ing_desc[1357]", "ing_desc[1358]", "ing_desc[1359]", "ing_desc[1360]", "ing_desc[1361]", "ing_desc[1362]", "ing_desc[1363]",
  "ing_desc[1364]", "ing_desc[1365]", "ing_desc[1366]", "ing_desc[1367]", "ing_desc[1368]", "ing_desc[1369]", "ing_desc[1370]", "ing_desc[1371]", "ing_desc[1372]", "ing_desc[1373]",
  "ing_desc[1374]", "ing_desc[1375]", "ing_desc[1376]", "ing_desc[1377]", "ing_desc[1378]", "ing_desc[1379]", "ing_desc[1380]", "ing_desc[1381]", "ing_desc[1382]", "ing_desc[1383]",
  "ing_desc[1440]", "ing_desc[1441]", "ing_desc[1442]", "ing_desc[1443]", "ing_desc[1444]", "ing_desc[1445]", "ing_desc[1446]", "ing_desc[1447]", "ing_desc[1448]", "ing_desc[1449]",
  "ing_desc[1450]", "ing_desc[1451]", "ing_desc[1452]", "ing_desc[1453]", "ing_desc[1454]", "ing_desc[1455]", "ing_desc[1456]", "ing_desc[1457]", "ing_desc[1458]", "ing_desc[1459]",
  "ing_desc[1460]", "ing_desc[1461]", "ing_desc[1462]", "ing_desc[1463]", "ing_desc[1464]", "ing_desc[1465]", "ing_desc[1466]", "ing_desc[1467]", "ing_desc[1468]", "ing_desc[1469]",
  "ing_desc[1470]", "ing_desc[1471]", "ing_desc[1472]", "ing_desc[1473]", "ing_desc[1474]", "ing_desc[1475]", "ing_desc[1476]", "ing_desc[1477]", "ing_desc[1478]", "ing_desc[1479]",
]

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
modes = ["func"]
reason = "the reset pin is asynchronous and enters through the two-flop synchronizer"

[power]
mode = "func"
workload = "test=workload"
# the full-load frames only; the run first loads the tables, which takes most of its time
from_ns = "full_load_start_ns"
to_ns = "full_load_end_ns"
