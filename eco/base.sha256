57a7c015e1849466841dd2e79ddfcccf59ec1b14b8957af6a1972d7d3fb93ea4  build/nerine/final/6_final.def
# sha256sum of release 1.3's final DEF, from its release run; make eco-base compares the rebuilt DEF with it
