4bd4203522037e9e69fa035372bf3088e6fffe7d3f5bef1854dc9840c18be2e3  build/hhe/views-eco/hhe.lef
