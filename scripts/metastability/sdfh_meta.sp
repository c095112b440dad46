SDFHx1_ASAP7_75t_L metastability testbench {name}
* template, characterise.py fills in every {{field}}
.include {models}
.include {netlist}
.temp {temperature}
.option {options}

* supplies and held scan inputs
vdd vdd 0 {vdd}
vss vss 0 0
vse se 0 0
vsi si 0 0

* first clock edge loads the old value, the second one is measured
vclk clk 0 pwl({clock})
vd d 0 pwl({data})

x1 vss vdd clk se d si qn SDFHx1_ASAP7_75t_L
cload qn 0 {load}

.control
* one thread per deck, characterise.py runs several decks side by side
set num_threads=1
pre_osdi {osdi}
tran {step} {stop} 0 {step}
meas tran qn_before find v(qn) at={before}
meas tran qn_final find v(qn) at={end}
meas tran qn_low min v(qn) from={edge} to={end}
meas tran qn_high max v(qn) from={edge} to={end}
meas tran t_cross when v(qn)={half} td={before} cross=1
meas tran t_recover when v(qn)={recover} td={before} cross=last
.endc
.end
