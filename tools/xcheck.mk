# Reset X check simulator

# Four states, the kit's cell models without timing, one thread. The file
# list comes last.
XCHECK_SIM = poppy sim --threads 1 --build-threads 2 --timescale 1ns/1ps -nospecify --seed 1 --top tb_xcheck -f
