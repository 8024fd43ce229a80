run,stage,rtl,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-1,synthesis,4413924,-1.026,-282.27,,,,1599332,56746,synthesis.rst
synth-lanes2,synthesis,4413924,,,,,,1498960,48284,lanes.rst
synth-2,synthesis,29109c9,-1.138,-480.46,,,,1498172,48318,synthesis.rst
place-1,placement,4413924,-0.085,-0.634,,,,1815481,,placement.rst
place-2,placement,29109c9,-0.116,-2.203,,5%,,1705026,61168,placement.rst
route-1,clock tree,29109c9,-0.612,-45.14,0.048,,,1797283,,route.rst
route-1,global route,29109c9,-0.354,-2.90,0.045,18%,,,,route.rst
route-1,sign-off,29109c9,-1.405,-180.7,-0.291,,14935,1086080,68287,route.rst
route-2,clock tree,29109c9,-0.562,-43.88,0.048,,,1796753,,route.rst
route-2,global route,29109c9,-2.317,-350.8,-0.003,17%,,,,route.rst
route-2,sign-off,29109c9,-3.588,-830.3,-0.075,,14067,1078253,67954,route.rst
congestion-0,placement,29109c9,-0.116,-2.203,,,,1705026,,congestion.rst
congestion-0,clock tree,29109c9,-0.782,-113.6,0.101,,,1806602,,congestion.rst
congestion-0,global route,29109c9,-10.093,-634.1,-0.037,23%,,,,congestion.rst
congestion-1,placement,29109c9,-1.110,-62.03,,,,1703036,,congestion.rst
congestion-1,clock tree,29109c9,-1.751,-324.1,-0.075,,,1798433,,congestion.rst
congestion-1,global route,29109c9,-1.428,-46.4,-0.167,13%,,,,congestion.rst
congestion-2,placement,2ad9478,0.127,0.0,,,,1698431,,congestion.rst
congestion-2,clock tree,2ad9478,-1.450,-12.65,-0.310,,,,,congestion.rst
congestion-2,global route,2ad9478,-0.119,-0.473,-0.060,16%,,,,congestion.rst
route3-0,placement,a3b34ef,-0.390,-1.141,,,,1696331,,congestion.rst
route3-0,clock tree,a3b34ef,-1.024,-5.588,-0.606,,,1793511,,congestion.rst
route3-0,global route,a3b34ef,-0.917,-13.404,-0.254,13.7%,,,,congestion.rst
route3-1,placement,a3b34ef,0.294,0.0,,,,1697061,,congestion.rst
route3-1,clock tree,a3b34ef,0.273,0.0,0.050,,,1738895,,congestion.rst
route3-1,global route,a3b34ef,0.454,0.0,0.074,1.8%,,,,congestion.rst
route3-2,placement,29109c9,0.038,0.0,,,,1696834,,congestion.rst
route3-2,clock tree,29109c9,-1.098,-1.098,0.023,,,1752970,,congestion.rst
route3-2,global route,29109c9,-0.329,-0.329,0.093,3.8%,,,,congestion.rst
route-4,placement,b600c07,0.437,0.0,,,,1696932,,closure.rst
route-4,clock tree,b600c07,-0.330,-0.330,0.018,,,1740590,,closure.rst
route-4,global route,b600c07,0.317,0.0,0.097,1.5%,,,,closure.rst
route-4,detailed route,b600c07,0.552,0.0,0.090,,0,,63782,closure.rst
r5a,sign-off slack,b600c07,0.106,0.0,0.029,,,,,release.rst
r5e,sign-off slack,b600c07,0.400,0.0,0.043,,,,,release.rst
r6a,sign-off slack,7728596,0.225,0.0,0.022,,,,,release.rst
r6c,sign-off slack,7728596,0.256,0.0,-0.037,,,,,release.rst
r7a,sign-off slack,7728596,0.355,0.0,0.062,,,,,release.rst
n,sign-off slack,b600c07,0.437,0.0,0.085,0,0,,,congestion.rst
v2,sign-off slack,7728596,0.374,0.0,0.080,2 tracks,0,,,release.rst
release-1,placement,7728596,0.229,0.0,,,,1710974,,release.rst
release-1,clock tree,7728596,0.173,0.0,0.027,,,1750188,,release.rst
release-1,global route,7728596,0.234,0.0,0.122,448 tracks,,,,release.rst
release-1,detailed route,7728596,0.653,0.0,0.100,,0,,63980,release.rst
release-1,sign-off,7728596,0.457,0.0,0.088,,0,1011833,63980,release.rst
release-1.1,eco route,7728596+eco1,0.677,0.0,0.100,,0,,,eco1.rst
release-1.1,sign-off,7728596+eco1,0.438,0.0,0.088,,0,1029086,65646,eco1.rst
eco2-a,eco route,7728596+eco1+eco2,-6.621,-371.173,0.100,,0,,,eco2.rst
eco2-dev,eco route,7728596+eco1+eco2,0.684,0.0,0.100,,0,,,eco2.rst
release-1.2,eco route,7728596+eco1+eco2,0.684,0.0,0.100,,0,,,eco2.rst
release-1.2,sign-off,7728596+eco1+eco2,0.439,0.0,0.088,,0,1032749,65961,eco2.rst
eco3-a,eco route,7728596+eco1+eco2,0.696,0.0,0.080,,0,967218,58222,eco3.rst
eco3-a,sign-off (timing),7728596+eco1+eco2,0.433,0.0,0.069,,,967218,58222,eco3.rst
eco3-b,eco route,7728596+eco1+eco2,0.602,0.0,0.081,,0,966761,58111,eco3.rst
eco3-b,sign-off (timing),7728596+eco1+eco2,0.178,0.0,0.070,,,966761,58111,eco3.rst
eco3-c,eco route,7728596+eco1+eco2,0.685,0.0,0.065,,0,966235,58096,eco3.rst
eco3-d,eco route,7728596+eco1+eco2,0.680,0.0,0.098,,0,966961,58189,eco3.rst
eco3-d,sign-off (timing),7728596+eco1+eco2,0.294,0.0,0.085,,,966961,58189,eco3.rst
eco3-e,eco route,7728596+eco1+eco2,0.669,0.0,0.098,,0,968008,58335,eco3.rst
eco3-e,sign-off,7728596+eco1+eco2,0.436,0.0,0.085,,0,968008,58335,eco3.rst
release-1.3,eco route,7728596+eco1+eco2,0.669,0.0,0.098,,0,,,eco3.rst
release-1.3,sign-off,7728596+eco1+eco2,0.436,0.0,0.085,,0,968008,58335,eco3.rst
eco4-a,eco route,7728596+eco1+eco2+eco4,-2.835,-219.023,0.085,,0,,,eco4.rst
eco4-b,eco route,7728596+eco1+eco2+eco4,0.500,0.0,0.085,,0,,,eco4.rst
eco4-c,eco route,7728596+eco1+eco2+eco4,0.434,0.0,0.085,,0,,,eco4.rst
eco4-c,sign-off,7728596+eco1+eco2+eco4,0.434,0.0,0.085,,0,978243,59072,eco4.rst
eco4-d,eco route,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978196,59064,eco4.rst
release-1.4,eco route,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978196,59064,eco4.rst
release-1.4,sign-off,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978196,59064,eco4.rst
eco4-e,eco route,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978207,59063,eco4.rst
release-1.4.1,eco route,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978207,59063,eco4.rst
release-1.4.1,sign-off,7728596+eco1+eco2+eco4,0.437,0.0,0.085,,0,978207,59063,eco4.rst
chest2-before,global route,76c3958,-0.561,,,435 tracks,,,,chest2.rst
chest2-i,sign-off,13f3ac0,0.459,0.0,0.076,1 track,0,971620,58781,chest2.rst
chest2-o,sign-off,13f3ac0,0.455,0.0,0.074,0,0,975574,59287,chest2.rst
chest2-q,detailed route,13f3ac0,0.493,0.0,0.077,0,0,969015,58877,chest2.rst
chest2-q,sign-off,13f3ac0,0.494,0.0,0.077,0,0,969015,58877,chest2.rst
release-2.0-candidate,sign-off,13f3ac0,0.494,0.0,0.077,0,0,969015,58877,chest2.rst
chest2-t,detailed route,210aedb,0.571,0.0,0.081,0,0,971393,58713,chest2.rst
chest2-t,sign-off,210aedb,0.572,0.0,0.081,0,0,971393,58713,chest2.rst
release-2.0-candidate-2,sign-off,210aedb,0.572,0.0,0.081,0,0,971393,58713,chest2.rst
chest2-u,sign-off,7f60d16,0.448,0.0,0.075,0,0,972379,58610,chest2.rst
chest2-v,sign-off,7240d4f,0.530,0.0,0.074,0,0,985317,59980,chest2.rst
release-2.0-candidate-3,sign-off,7f60d16,0.448,0.0,0.075,0,0,972379,58610,chest2.rst
release-2.0-candidate-4,sign-off,9bf837d,0.448,0.0,0.075,0,0,972379,58610,chest2.rst
chest2-x,sign-off slack,9bf837d,0.433,0.0,0.075,0,0,973877,58814,chest2.rst
release-2.0,sign-off,9bf837d,0.433,0.0,0.075,0,0,973877,58814,chest2.rst
slew-1,sign-off,7728596,0.457,0.0,0.088,,0,1011833,63980,release.rst
