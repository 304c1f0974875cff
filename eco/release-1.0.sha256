4ffe67552ca816ba6149e4b596a81d54137e168c69e94da6fe76a0f9e3f7e76a  build/hhe/flow/results/ihp-sg13g2/hhe/base/6_final.def
