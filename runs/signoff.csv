name,figure,value
llc_bank,hold_slack_ns,0.002046
llc_bank,period_ns,0.847
llc_bank,setup_slack_ns,0.019863
