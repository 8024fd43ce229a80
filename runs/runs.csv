run,stage,rtl,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,record
synth-1,synthesis,4413924,-1.026,-282.27,,,,1599332,56746,synthesis.rst
synth-2,synthesis,29109c9,-1.138,-480.46,,,,1498172,48318,synthesis.rst
place-1,placement,4413924,-0.085,-0.634,,,,1815481,,placement.rst
place-2,placement,29109c9,-0.116,-2.203,,5%,,1705026,61168,placement.rst
