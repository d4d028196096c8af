# Four-state simulation of the testbench: $(call run_four_state,FILE LIST,TOP,WORK FOLDER,PLUSARGS)
run_four_state = poppy sim -f $(1) --top $(2) --threads 4 --build-threads 4 --cache $(3) $(4)
