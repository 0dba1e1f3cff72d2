0adbc43815cd9e19f203e0f4d8685067bb3bdbdd3019bbd971cb9e8c64e0873b  release 1.1 final DEF (commit bf81f77)
